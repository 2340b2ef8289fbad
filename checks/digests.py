#!/usr/bin/env python3
"""Write or compare SHA-256 digests of build products and sources."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_list(list_file):
    entries = []
    with open(list_file) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"FAIL  digests: {list_file}:{number} is not 'DIGEST  PATH': {line}")
            entries.append((fields[0], fields[1]))
    if not entries:
        raise SystemExit(f"FAIL  digests: {list_file} lists no file")
    return entries


def write(args):
    lines = [f"# {line}" for line in args.comment]
    lines.append("# Written by checks/digests.py --write; compared by checks/digests.py --check.")
    for name in args.files:
        lines.append(f"{digest(os.path.join(args.root, name))}  {name}")
    with open(args.write, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"digests: {len(args.files)} files written to {args.write}")
    return 0


def check(args):
    entries = read_list(args.check)
    failures = []
    listed = set()
    for expected, name in entries:
        listed.add(os.path.normpath(name))
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing under {args.root}")
            continue
        found = digest(path)
        if found != expected:
            failures.append(f"{name} differs: {found[:16]} against {expected[:16]}")
    for folder in args.complete:
        for entry in sorted(os.listdir(os.path.join(args.root, folder))):
            name = os.path.normpath(os.path.join(folder, entry))
            if name not in listed:
                failures.append(f"{name} is not listed in {args.check}")
    for failure in failures:
        print(f"FAIL  digests: {failure}")
    if failures:
        return 1
    print(f"PASS  digests: {len(entries)} files under {args.root} equal {args.check}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="LIST", help="write the digests of FILES to LIST")
    action.add_argument("--check", metavar="LIST", help="compare the files that LIST names")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    parser.add_argument("--comment", action="append", default=[], help="header line for --write")
    parser.add_argument("--complete", action="append", default=[], metavar="FOLDER",
                        help="with --check, every file in FOLDER must be listed")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.write:
        if not args.files:
            parser.error("--write needs the files")
        return write(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())

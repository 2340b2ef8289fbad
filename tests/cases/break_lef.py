#!/usr/bin/env python3
"""Break one pin of a macro abstract in a copy of a LEF: remove it, or move its shapes to another layer."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--remove", action="store_true", help="drop the pin")
    parser.add_argument("--layer", help="move the pin's shapes to this layer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.remove == bool(arguments.layer):
        sys.exit("break_lef: give either --remove or --layer")

    lines = open(arguments.lef).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == f"PIN {arguments.pin}"), None)
    if start is None:
        sys.exit(f"break_lef: no pin {arguments.pin} in {arguments.lef}")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {arguments.pin}")
    if arguments.remove:
        del lines[start:end + 1]
        print(f"break_lef: removed pin {arguments.pin} ({end - start + 1} lines)")
    else:
        for i in range(start, end + 1):
            lines[i] = re.sub(r"^(\s*LAYER\s+)\S+(\s*;)", rf"\g<1>{arguments.layer}\g<2>", lines[i])
        print(f"break_lef: moved pin {arguments.pin} to {arguments.layer}")
    open(arguments.out, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="scale the resistance of one net in a copy of a SPEF")
    parser.add_argument("spef")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.spef) as source:
        lines = source.readlines()

    names = {arguments.net}
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
        if match and match.group(2) == arguments.net:
            names.add(match.group(1))

    scaled = 0
    inside = False
    in_resistors = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            inside = line.split()[1] in names
            in_resistors = False
        elif line.startswith("*RES"):
            in_resistors = inside
        elif line.startswith("*END"):
            inside = in_resistors = False
        elif in_resistors:
            fields = line.split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * arguments.factor:g}"
                lines[index] = " ".join(fields) + "\n"
                scaled += 1
    if not scaled:
        print(f"net {arguments.net} has no resistors in {arguments.spef}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as target:
        target.writelines(lines)
    print(f"{scaled} resistors of {arguments.net} scaled by {arguments.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

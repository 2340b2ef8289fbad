#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="swap RVT cells for SLVT in a copy of a netlist or DEF")
    parser.add_argument("design")
    parser.add_argument("--fraction", type=float, default=0.5, help="share of the RVT logic cells swapped")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        text = source.read()

    seen = 0
    swapped = 0

    def swap(match):
        nonlocal seen, swapped
        if match.group(1).startswith(PHYSICAL_ONLY):
            return match.group(0)
        seen += 1
        if swapped < seen * arguments.fraction:
            swapped += 1
            return f"{match.group(1)}_ASAP7_75t_SL"
        return match.group(0)

    text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", swap, text)
    if not swapped:
        print(f"no RVT cells in {arguments.design}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"{swapped} of {seen} RVT cell references swapped for SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())

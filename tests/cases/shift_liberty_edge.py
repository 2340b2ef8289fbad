#!/usr/bin/env python3
"""Shift the table of one data edge of one constraint arc of a pin in a copy of a Liberty view."""
import argparse
import re
import sys

UNITS = {"1ps": 1.0, "1ns": 1000.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--edge", required=True, choices=["rise", "fall"], help="data edge of the table")
    parser.add_argument("--offset", type=float, required=True, help="ps added to every entry of the table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lib).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) not in UNITS:
        sys.exit(f"shift_liberty_edge: time unit {unit.group(1) if unit else 'missing'} is not one of {sorted(UNITS)}")
    offset = arguments.offset / UNITS[unit.group(1)]
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"shift_liberty_edge: no pin {arguments.pin}")
    following = re.compile(r'\n    pin\(|\n    bus\(|\n  \}').search(text, start + 1)
    end = following.start() if following else len(text)
    body = text[start:end]
    groups = [group for group in re.finditer(r"timing\(\) \{.*?\n      \}", body, re.S)
              if f"timing_type : {arguments.type};" in group.group(0)]
    if not groups:
        sys.exit(f"shift_liberty_edge: pin {arguments.pin} has no {arguments.type} arc")
    shifted = 0

    def shift_values(match):
        nonlocal shifted
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + offset:.4f}", match.group(1))
        shifted += 1
        return f"values({numbers})"

    def shift_table(match):
        return re.sub(r"values\(([^)]*)\)", shift_values, match.group(0))

    # The other edge's table stays as written, and groups are replaced from the last to keep the offsets.
    table = re.compile(rf"{arguments.edge}_constraint\([^)]*\) \{{.*?\}}", re.S)
    for group in reversed(groups):
        arc = table.sub(shift_table, group.group(0))
        body = body[:group.start()] + arc + body[group.end():]
    if not shifted:
        sys.exit(f"shift_liberty_edge: the {arguments.type} arcs of {arguments.pin} have no {arguments.edge}_constraint")
    open(arguments.out, "w").write(text[:start] + body + text[end:])
    print(f"shift_liberty_edge: {arguments.pin} {arguments.type} {arguments.edge}: {len(groups)} arcs, "
          f"{shifted} tables shifted by {arguments.offset:+g} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scale the tables of one timing arc of a pin in a copy of a Liberty view."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as rising_edge or setup_rising")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lib).read()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"scale_liberty_arc: no pin {arguments.pin}")
    # The pin group ends where the next pin group of the cell starts.
    following = re.compile(r'\n    pin\(|\n    bus\(|\n  \}').search(text, start + 1)
    end = following.start() if following else len(text)
    body = text[start:end]
    groups = list(re.finditer(r"timing\(\) \{.*?\n      \}", body, re.S))
    chosen = [group for group in groups if f"timing_type : {arguments.type};" in group.group(0)]
    if not chosen:
        sys.exit(f"scale_liberty_arc: pin {arguments.pin} has no {arguments.type} arc")
    scaled = 0

    def scale_values(match):
        nonlocal scaled
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) * arguments.factor:.4f}", match.group(1))
        scaled += 1
        return f"values({numbers})"

    # Every group of that type is scaled (the view writes the late and the early arcs apart), from the
    # last, so the earlier offsets hold.
    for group in reversed(chosen):
        arc = re.sub(r"values\(([^)]*)\)", scale_values, group.group(0))
        body = body[:group.start()] + arc + body[group.end():]
    open(arguments.out, "w").write(text[:start] + body + text[end:])
    print(f"scale_liberty_arc: {arguments.pin} {arguments.type}: {len(chosen)} arcs, {scaled} tables scaled by {arguments.factor}")


if __name__ == "__main__":
    main()

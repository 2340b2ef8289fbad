#!/usr/bin/env python3

import argparse
import re
import sys

WIRE = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) (.*?)(\s*;)?\s*$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def points(text):
    found = []
    last_x = None
    for x, _ in POINT.findall(text):
        last_x = last_x if x == "*" else int(x)
        found.append(last_x)
    return found


# An M5 strap off the regular pitch of either net is a rail end strap.
def end_straps(lines, start, end, units, pitch, offsets):
    step = round(pitch * units)
    regular = [round(offset * units) % step for offset in offsets]
    straps = []
    for index in range(start, end):
        wire = WIRE.match(lines[index])
        if not wire or wire.group(3) != "M5" or int(wire.group(4)) == 0 or wire.group(5) != "STRIPE":
            continue
        xs = points(wire.group(6))
        if len(xs) == 2 and xs[0] == xs[1] and xs[0] % step not in regular:
            straps.append((xs[0], int(wire.group(4))))
    return straps


# Every special wire and via centred on such a strap goes, which leaves the grid as it was before the
# straps were added.
def remove_straps(lines, start, end, straps):
    kept = []
    removed = 0
    promote = False
    for index in range(start, end):
        line = lines[index]
        wire = WIRE.match(line)
        xs = points(wire.group(6)) if wire and wire.group(3) != "M1" and wire.group(5) != "FOLLOWPIN" else []
        on_strap = xs and any(all(abs(x - centre) <= width // 2 + 50 for x in xs) for centre, width in straps)
        if not on_strap:
            if promote and wire and wire.group(2) == "NEW":
                line = line.replace("NEW", "+ ROUTED", 1)
            promote = False
            kept.append(line)
            continue
        removed += 1
        if wire.group(2) == "+ ROUTED":
            promote = True
        if wire.group(7):
            kept[-1] = kept[-1].rstrip("\n").rstrip() + " ;\n"
            promote = False
    lines[start:end] = kept
    return removed


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a slice DEF without its rail end straps.")
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=5.4, help="M5 strap pitch in um")
    parser.add_argument("--offsets", type=float, nargs="+", default=[0.3, 0.492], help="M5 strap offsets in um")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))

    start, end = section(lines, "SPECIALNETS")
    straps = end_straps(lines, start, end, units, arguments.pitch, arguments.offsets)
    if not straps:
        sys.exit("unfeed_rail_ends: no M5 strap off the pitch, so there is nothing to remove")
    removed = remove_straps(lines, start, end, straps)

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"unfeed_rail_ends: {len(straps)} rail end straps at x "
          f"{', '.join(f'{x / units:.3f}' for x, _ in straps)} um removed with {removed - len(straps)} vias and fills")


if __name__ == "__main__":
    main()

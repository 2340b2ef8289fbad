#!/usr/bin/env python3

import argparse
import re
import sys

MIRROR_ABOUT_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) )(\w+)( ;.*)$")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET ")
PIN_PLACED = re.compile(r"^(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+.*)$")
DIE_AREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def mirror_first(lines, master):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.match(lines[index])
        if match and match.group(3) == master:
            orient = match.group(6)
            lines[index] = match.group(1) + MIRROR_ABOUT_Y[orient] + match.group(7) + "\n"
            return f"{match.group(2)} {orient} -> {MIRROR_ABOUT_Y[orient]}"
    sys.exit(f"break_def: no component of master {master}")


def set_orient(lines, name, orient):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.match(lines[index])
        if match and match.group(2) == name:
            lines[index] = match.group(1) + orient + match.group(7) + "\n"
            return f"{name} {match.group(6)} -> {orient}"
    sys.exit(f"break_def: no component {name}")


# The pin is reflected across the die centre, which puts it on the opposite edge at the same offset.
def move_pin(lines, name):
    die = next(DIE_AREA.match(line) for line in lines if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    start, end = section(lines, "PINS")
    inside = False
    for index in range(start, end):
        begin = PIN_START.match(lines[index])
        if begin:
            inside = begin.group(1) == name
        placed = PIN_PLACED.match(lines[index]) if inside else None
        if placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            to_edge = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            edge = min(to_edge, key=to_edge.get)
            if edge in ("west", "east"):
                x = x0 + x1 - x
            else:
                y = y0 + y1 - y
            lines[index] = f"{placed.group(1)}{x} {y}{placed.group(4)}\n"
            return f"{name} moved off the {edge} edge to ({x} {y})"
    sys.exit(f"break_def: no placed pin {name}")


# Removes the scan input of the Nth scan flop, counted in the order of the NETS section.
def cut_scan(lines, count):
    start, end = section(lines, "NETS")
    seen = 0
    for index in range(start, end):
        for match in re.finditer(r" \( (\S+) SI \)", lines[index]):
            seen += 1
            if seen == count:
                line = lines[index]
                lines[index] = line[: match.start()] + line[match.end():]
                return f"SI of {match.group(1)} disconnected"
    sys.exit(f"break_def: fewer than {count} scan inputs")


# The pin moves along its edge by the given distance, so it stays on its edge and layer.
def shift_pin(lines, name, microns):
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    die = next(DIE_AREA.match(line) for line in lines if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    start, end = section(lines, "PINS")
    inside = False
    for index in range(start, end):
        begin = PIN_START.match(lines[index])
        if begin:
            inside = begin.group(1) == name
        placed = PIN_PLACED.match(lines[index]) if inside else None
        if placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            step = round(microns * units)
            if min(x - x0, x1 - x) < min(y - y0, y1 - y):
                y += step
            else:
                x += step
            lines[index] = f"{placed.group(1)}{x} {y}{placed.group(4)}\n"
            return f"{name} shifted by {microns} um along its edge to ({x} {y})"
    sys.exit(f"break_def: no placed pin {name}")


def move_cell(lines, name, microns):
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        match = COMPONENT.match(lines[index])
        if match and match.group(2) == name:
            x, y = int(match.group(4)), int(match.group(5))
            moved = x + round(microns * units)
            head = match.group(1).replace(f"( {x} {y} )", f"( {moved} {y} )")
            lines[index] = head + match.group(6) + match.group(7) + "\n"
            return f"{name} moved by {microns} um to ({moved} {y})"
    sys.exit(f"break_def: no component {name}")


def grow_die(lines, microns):
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    for index, line in enumerate(lines):
        die = DIE_AREA.match(line)
        if die:
            x0, y0, x1, y1 = (int(value) for value in die.groups())
            x1 += round(microns * units)
            lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
            return f"die widened by {microns} um"
    sys.exit("break_def: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF with one fault in it.")
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--mirror", metavar="MASTER", help="mirror the first instance of MASTER about its y axis")
    fault.add_argument("--orient", metavar="NAME=ORIENT", help="give component NAME the DEF orientation ORIENT")
    fault.add_argument("--move-pin", metavar="PORT", help="move PORT to the opposite edge")
    fault.add_argument("--shift-pin", metavar="PORT=MICRONS", help="move PORT along its edge")
    fault.add_argument("--move-cell", metavar="NAME=MICRONS", help="move component NAME along x")
    fault.add_argument("--grow-die", metavar="MICRONS", type=float, help="widen the die")
    fault.add_argument("--cut-scan", metavar="N", type=int, help="disconnect the scan input of the Nth scan flop")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    if arguments.mirror:
        change = mirror_first(lines, arguments.mirror)
    elif arguments.orient:
        name, orient = arguments.orient.split("=")
        change = set_orient(lines, name, orient)
    elif arguments.move_pin:
        change = move_pin(lines, arguments.move_pin)
    elif arguments.shift_pin:
        name, microns = arguments.shift_pin.rsplit("=", 1)
        change = shift_pin(lines, name, float(microns))
    elif arguments.move_cell:
        name, microns = arguments.move_cell.rsplit("=", 1)
        change = move_cell(lines, name, float(microns))
    elif arguments.grow_die is not None:
        change = grow_die(lines, arguments.grow_die)
    else:
        change = cut_scan(lines, arguments.cut_scan)

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"break_def: {change}, written to {arguments.out}")


if __name__ == "__main__":
    main()

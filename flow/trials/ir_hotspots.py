#!/usr/bin/env python3
import argparse
import csv
import glob
import re
from collections import defaultdict

LEF_GLOB = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"


def cell_widths():
    widths = {}
    for path in glob.glob(LEF_GLOB):
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY", line)
            if found and name:
                widths[name] = float(found.group(1))
    return widths


def read_def(path, net):
    """Placed components, rows, and the x of every M2 to M3 via of the net, by rail y."""
    units = 1000.0
    parts = {}
    rows = []
    vias = defaultdict(list)
    section = None
    current_net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            x, y, count, step = float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])
            rows.append((y / units, x / units, (x + count * step) / units))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "specialnets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            found = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if found:
                name = found.group(1).replace("\\", "")
                parts[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
        elif section == "specialnets":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                current_net = found.group(1)
            if current_net == net and "VIA23" in line:
                found = re.search(r"M2 \d+ \+ SHAPE \w+ \( (\d+) (\d+) \)", line)
                if found:
                    vias[int(found.group(2))].append(int(found.group(1)) / units)
    for key in vias:
        vias[key].sort()
    return parts, rows, vias


def rail_of(vias, bottom, row_height):
    """The y key of the net's rail along a row, from the parity of the rails that have vias."""
    index = round(bottom / row_height)
    parity = round(next(iter(vias)) / 1000.0 / row_height) % 2 if vias else 0
    rail = index if index % 2 == parity else index + 1
    return round(rail * row_height * 1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the IR check")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--count", type=int, default=15)
    args = parser.parse_args()

    row_height = 0.27
    widths = cell_widths()
    parts, rows, vias = read_def(args.def_file, args.net)
    power = {}
    for row in csv.DictReader(open(args.power), delimiter="\t"):
        power[row["instance"]] = float(row["total_w"])

    worst = {}
    for row in csv.DictReader(open(args.voltage)):
        volts = float(row["Voltage"])
        drop = volts if args.net == "VSS" else args.supply - volts
        name = row["Instance"].replace("\\", "")
        if name not in worst or drop > worst[name][0]:
            worst[name] = (drop, float(row["X location"]), float(row["Y location"]))
    if not worst:
        raise SystemExit("ir_hotspots: no pin voltages in " + args.voltage)

    # LOGIC CELLS BY DROP
    print("instance\tcell\tpower_uW\tdrop_mV\tx_um\ty_um\tvia_distance_um\trow_end_distance_um")
    logic = [(value, name) for name, value in worst.items()
             if name in parts and power.get(name, 0.0) > 0.0 and not parts[name][0].startswith("fakeram")]
    logic.sort(reverse=True)
    for (drop, x, y), name in logic[: args.count]:
        master, left, bottom = parts[name]
        centre = left + widths.get(master, 0.0) / 2
        rail = rail_of(vias, bottom, row_height)
        via_distance = min((abs(v - centre) for v in vias.get(rail, [])), default=float("nan"))
        ends = [end for y_row, start, stop in rows if abs(y_row - bottom) < 0.01 for end in (start, stop)]
        end_distance = min(abs(end - centre) for end in ends) if ends else float("nan")
        print(f"{name}\t{master}\t{power[name] * 1e6:.2f}\t{drop * 1e3:.3f}\t{centre:.2f}\t{y:.2f}"
              f"\t{via_distance:.2f}\t{end_distance:.2f}")

    # RAIL OVERHANG PAST THE LAST VIA
    overhang = []
    for y_row, start, stop in rows:
        xs = [v for v in vias.get(rail_of(vias, y_row, row_height), []) if start <= v <= stop]
        if not xs:
            overhang.append((stop - start, y_row, start, stop))
            continue
        overhang.append((max(xs[0] - start, stop - xs[-1]), y_row, start, stop))
    if overhang:
        overhang.sort()
        worst = overhang[-1]
        print(f"# rows {len(overhang)}, {args.net} rail overhang past the last via: median "
              f"{overhang[len(overhang) // 2][0]:.2f} um, worst {worst[0]:.2f} um "
              f"(row at y {worst[1]:.2f} um, x {worst[2]:.3f} to {worst[3]:.3f} um)")


if __name__ == "__main__":
    main()

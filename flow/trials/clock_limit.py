#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

PERIOD = 833.0
GRADE = 769.0
REPEATERS = re.compile(r"^(BUF|INV|HB)")
LINE = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
PORT_GROUPS = ("lka_", "lkb_", "rs_", "st_", "iv_", "fl_", "scan_", "rx_", "tx_", "fill_", "inv_", "ahb_", "rst_")

# Input and output budgets in ps at 833 ps, from the constraints of each level.
TOP_BUDGETS = {"rx_": (300, 330), "tx_": (300, 330), "fill_": (450, 420), "inv_": (450, 420)}
SLICE_BUDGET = (600, 600)


def unit_of(name, level):
    """The unit a register, SRAM or port belongs to."""
    if re.match(r"u_slice\d+$", name):
        return "slice view"
    parts = name.split("/")
    if len(parts) > 1 and re.match(r"u_slice\d+$", parts[0]):
        inner = "/".join(parts[1:])
        return "slice " + unit_of(inner, "slice")
    if "/" not in name and "." not in name and "$" not in name and not re.search(r"_\d+_$", name):
        for group in PORT_GROUPS:
            if name.startswith(group):
                return "port " + group
        return "port " + name
    if "." not in name and "/" not in name:
        return "(slice top)" if level == "slice" else "(top)"
    return re.sub(r"\[\d+\]", "[*]", re.split(r"[./]", name)[0])


def parse(path):
    """Yield one record per path of a full_clock_expanded report with input pins and fanout."""
    text = open(path).read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        start_port = "(input port" in block.split("\n")[0]
        end_match = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        end = end_match.group(1)
        end_port = "output port" in end_match.group(2)
        slack = float(re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block).group(1))
        arrival_part, required_part = block.split("data arrival time", 1)

        # LAUNCH
        launch_latency = None
        data = []
        in_data = False
        for line in arrival_part.split("\n"):
            if "input external delay" in line:
                in_data = True
                continue
            found = LINE.match(line)
            if not found:
                continue
            fanout, delay, time, _, pin, cell = found.groups()
            delay, time = float(delay), float(time)
            if not in_data:
                if pin.rsplit("/", 1)[-1] in ("CLK", "clk", "clk_core") and not start_port and \
                        pin.rsplit("/", 1)[0] == start:
                    launch_latency = time
                    in_data = True
                elif start_port:
                    launch_latency = time
                continue
            data.append((pin, cell, delay, time, fanout is not None))
        if not data:
            continue

        # CAPTURE
        capture_latency = None
        crpr = 0.0
        bounded = "max_delay" in required_part
        for line in required_part.split("\n"):
            found = LINE.match(line)
            if found:
                capture_latency = float(found.group(3))
                continue
            if "reconvergence pessimism" in line:
                crpr = float(line.split()[0])
            elif "data required time" in line:
                break
        capture_latency = (capture_latency or PERIOD) - PERIOD
        if launch_latency is None:
            launch_latency = 0.0

        # DATA PATH
        cell_delay = wire_delay = repeater_delay = 0.0
        levels = 0
        # The launching register's clock to output counts as none of these.
        first = not start_port
        for pin, cell, delay, time, is_output in data:
            if not is_output:
                wire_delay += delay
            elif first:
                first = False
            else:
                cell_delay += delay
                if REPEATERS.match(cell):
                    repeater_delay += delay
                else:
                    levels += 1
        yield {
            "start": start, "end": end, "slack": slack, "start_port": start_port, "end_port": end_port,
            "start_cell": next((cell for pin, cell, *_ in data[:1]), ""),
            "end_cell": data[-1][1], "skew": capture_latency - launch_latency + crpr,
            "cells": cell_delay, "wires": wire_delay, "repeaters": repeater_delay, "levels": levels,
            "bounded": bounded,
        }


def cause_of(path):
    if path["start_port"] or path["end_port"]:
        return "port budget"
    if path["start_cell"].startswith("fakeram") or path["end_cell"].startswith("fakeram"):
        return "SRAM access"
    if path["skew"] < -40.0:
        return "skew"
    logic = path["cells"] - path["repeaters"]
    if path["wires"] + path["repeaters"] >= logic:
        return "wire"
    return "logic depth"


def share_of(path, level):
    """Share of the period that the port budget on this path takes, for budgets that scale with it."""
    if level == "slice":
        return (SLICE_BUDGET[0] if path["start_port"] else SLICE_BUDGET[1]) / PERIOD
    name = path["start"] if path["start_port"] else path["end"]
    for group, (budget_in, budget_out) in TOP_BUDGETS.items():
        if name.startswith(group):
            return (budget_in if path["start_port"] else budget_out) / PERIOD
    return 0.0


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True, choices=["slice", "top", "flat"])
    parser.add_argument("--count", type=int, default=200, help="worst paths to keep")
    parser.add_argument("--units", type=int, default=20, help="rows of the unit table")
    parser.add_argument("--slack", help="endpoint_slack.txt, to count the endpoints that the grade fails")
    args = parser.parse_args()

    # Bounded crossings between the clocks are not cycle paths of clk_core.
    cycle_paths = [p for p in parse(args.report) if not p["bounded"]]
    paths = sorted(cycle_paths, key=lambda p: p["slack"])[: args.count]
    if not paths:
        sys.exit("clock_limit: no path in " + args.report)
    for path in paths:
        path["cause"] = cause_of(path)
        path["start_unit"] = unit_of(path["start"], args.level)
        path["end_unit"] = unit_of(path["end"], args.level)

    print(f"{args.report}: {len(paths)} paths, worst {min(p['slack'] for p in paths):.1f} ps, "
          f"last listed {max(p['slack'] for p in paths):.1f} ps")

    # BY CAUSE
    rows = []
    for cause in ("logic depth", "wire", "skew", "SRAM access", "port budget"):
        group = [p for p in paths if p["cause"] == cause]
        if not group:
            continue
        count = len(group)
        mean = lambda key: sum(p[key] for p in group) / count
        worst = min(group, key=lambda p: p["slack"])
        rows.append([cause, count, f"{worst['slack']:.1f}", f"{mean('levels'):.1f}",
                     f"{mean('cells') - mean('repeaters'):.0f}", f"{mean('wires') + mean('repeaters'):.0f}",
                     f"{mean('skew'):.0f}", f"{PERIOD - worst['slack']:.0f}"])
    print(table(rows, ["cause", "paths", "worst (ps)", "levels", "logic (ps)", "wire+rep (ps)",
                       "skew (ps)", "period (ps)"]))

    # BY UNIT
    pairs = defaultdict(list)
    for path in paths:
        pairs[(path["start_unit"], path["end_unit"])].append(path)
    rows = []
    for (start, end), group in sorted(pairs.items(), key=lambda item: min(p["slack"] for p in item[1])):
        causes = Counter(p["cause"] for p in group)
        count = len(group)
        mean = lambda key: sum(p[key] for p in group) / count
        rows.append([start, end, count, f"{min(p['slack'] for p in group):.1f}", f"{mean('levels'):.1f}",
                     f"{mean('cells') - mean('repeaters'):.0f}", f"{mean('wires') + mean('repeaters'):.0f}",
                     f"{mean('skew'):.0f}", ", ".join(f"{c} {n}" for c, n in causes.most_common())])
    print(table(rows[: args.units], ["start unit", "end unit", "paths", "worst (ps)", "levels", "logic (ps)",
                                     "wire+rep (ps)", "skew (ps)", "causes"]))

    # PERIOD
    internal = [p for p in paths if not (p["start_port"] or p["end_port"])]
    ports = [p for p in paths if p["start_port"] or p["end_port"]]
    if internal:
        worst = min(internal, key=lambda p: p["slack"])
        print(f"period, registers and SRAMs: {PERIOD - worst['slack']:.1f} ps "
              f"({worst['start']} to {worst['end']})")
    if ports:
        worst = min(ports, key=lambda p: p["slack"])
        scaled = max(PERIOD - p["slack"] / (1 - share_of(p, args.level)) for p in ports)
        print(f"period, ports with budgets held in ps: {PERIOD - worst['slack']:.1f} ps; "
              f"with budgets scaled to the period: {scaled:.1f} ps")
    if args.slack:
        slacks = [float(line.split()[1]) for line in open(args.slack) if line.strip()]
        short = PERIOD - GRADE
        failing = sum(1 for s in slacks if s < short)
        print(f"endpoints under {short:.0f} ps of slack (failing at {GRADE:.0f} ps with budgets held): "
              f"{failing} of {len(slacks)} listed")

    # PATHS
    print("slack\tcause\tstart unit\tend unit\tlevels\tlogic\twire+rep\tskew\tstart\tend")
    for path in sorted(paths, key=lambda p: p["slack"]):
        print(f"{path['slack']:.1f}\t{path['cause']}\t{path['start_unit']}\t{path['end_unit']}\t{path['levels']}"
              f"\t{path['cells'] - path['repeaters']:.0f}\t{path['wires'] + path['repeaters']:.0f}"
              f"\t{path['skew']:.0f}\t{path['start']}\t{path['end']}")


if __name__ == "__main__":
    main()

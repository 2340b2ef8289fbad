#!/usr/bin/env python3
import argparse
import csv
import sys

INTERFACES = [
    ("receive DMA", ("rx_",)),
    ("transmit DMA", ("tx_",)),
    ("fill", ("fill_",)),
    ("invalidation", ("inv_",)),
    ("AHB-Lite", ("ahb_",)),
    ("reset and scan", ("rst_", "scan_", "test_mode")),
]


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return None


def read(path):
    worst = {}
    ports = set()
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL  port timing: {error}")
    for row in rows:
        if row["edge"] != "worse" or row["class"] != "compared":
            continue
        group = interface(row["port"])
        if group is None:
            sys.exit(f"FAIL  port timing: port {row['port']} of {path} belongs to no interface")
        ports.add(row["port"])
        key = (group, row["corner"], row["direction"], row["check"])
        slack = float(row["model"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["port"])
    if not worst:
        sys.exit(f"FAIL  port timing: {path} holds no compared port")
    return worst, ports


def main():
    parser = argparse.ArgumentParser(description="Worst port slack of each interface in two releases' views.")
    parser.add_argument("before", help="comparison.tsv of the hand-off timing check, earlier release")
    parser.add_argument("after", help="comparison.tsv of the hand-off timing check, later release")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--corners", default="ss,tt,ff", help="corners to print, such as ss,ff")
    args = parser.parse_args()

    before, before_ports = read(args.before)
    after, after_ports = read(args.after)
    if before_ports != after_ports:
        sys.exit(f"FAIL  port timing: the views time different ports ({len(before_ports)} and {len(after_ports)})")
    if set(before) != set(after):
        sys.exit("FAIL  port timing: the views differ in their checks")

    header = ["interface", "corner", "check", f"{args.names[0]} (ps)", f"{args.names[1]} (ps)", "change (ps)"]
    rows = []
    for name, _ in INTERFACES:
        for corner in args.corners.split(","):
            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    key = (name, corner, direction, check)
                    if key not in after:
                        continue
                    old, new = before[key][0], after[key][0]
                    rows.append([name, corner.upper(), f"{direction} {check}", f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"])
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

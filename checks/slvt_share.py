#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT = 32.0
SLICE_COUNT = 8

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "vdtlb_slice")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class InputError(Exception):
    pass


def verilog_masters(text):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise InputError(f"expected one flat module, found {len(modules)}")
    masters = []
    for line in text.splitlines():
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if match and match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return modules[0], masters


def def_masters(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError("no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise InputError(f"COMPONENTS declares {section.group(1)} cells and lists {len(masters)}")
    return design.group(1), masters


def read_masters(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(str(error))
    if not text.strip():
        raise InputError("empty file")
    if path.endswith(".def"):
        return def_masters(text)
    return verilog_masters(text)


# Logic cells by Vt, with macros and physical-only cells kept apart.
def classify(masters):
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if master.startswith(MACROS):
            counts["macro"] += 1
        elif master.startswith(PHYSICAL_ONLY):
            counts["physical"] += 1
        else:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if match:
                counts[FLAVORS[match.group(1)]] += 1
            else:
                unknown[master] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share over the slices and the top")
    parser.add_argument("--slice", required=True, help="slice netlist (.v) or DEF (.def)")
    parser.add_argument("--top", required=True, help="top netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    for level, path, module in (("slice", arguments.slice, "vdtlb_slice"), ("top", arguments.top, "vdtlb_top")):
        try:
            name, masters = read_masters(path)
        except InputError as error:
            print(f"FAIL  inputs: {level} {path}: {error}")
            return 1
        if name != module:
            print(f"FAIL  inputs: {path} holds {name}, not {module}")
            return 1
        counts, unknown = classify(masters)
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
            print(f"FAIL  inputs: {path} has cells of no known Vt: {listed}")
            failures += 1
        levels[level] = (counts, masters.count("vdtlb_slice"))

    copies = levels["top"][1]
    print(f"slice copies in the top: {copies}")
    if copies != SLICE_COUNT:
        print(f"FAIL  inputs: the top holds {copies} slices, not {SLICE_COUNT}")
        return 1

    total = collections.Counter()
    print(f"{'level':<12} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'logic':>8} {'SLVT %':>7} {'macros':>7} {'physical':>9}")
    for level, weight in (("slice", copies), ("top", 1)):
        counts = levels[level][0]
        logic = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if logic == 0:
            print(f"FAIL  inputs: {level} has no logic cells")
            return 1
        share = 100.0 * counts["SLVT"] / logic
        macros = counts["macro"] - (copies if level == "top" else 0)
        print(f"{level:<12} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {logic:>8} {share:>7.2f} "
              f"{macros:>7} {counts['physical']:>9}")
        for key in ("RVT", "LVT", "SLVT"):
            total[key] += weight * counts[key]

    logic = total["RVT"] + total["LVT"] + total["SLVT"]
    share = 100.0 * total["SLVT"] / logic
    print(f"{'both levels':<12} {total['RVT']:>8} {total['LVT']:>8} {total['SLVT']:>8} {logic:>8} {share:>7.2f}")
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict}  SLVT share {share:.2f}% of {logic} cells over {copies} slices and the top (limit {SLVT_LIMIT:.0f}%)")
    if verdict == "FAIL":
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

SCENARIOS = (
    ("first lookup after idle", "idle"),
    ("fill behind a walk", "walk fill"),
    ("back-to-back lookups on both ports", "pairs"),
    ("fill writes", "fills"),
    ("clock edges with ce_in high", "edges"),
    ("ce_in high with a clock edge", "enables"),
)
EXTRAS = (
    ("first lookup after idle", "bank hits", "idle hits", True),
    ("fill behind a walk", "written after the walk", "after walk", False),
)
LINE = re.compile(r"^SRAM GATE: (?P<name>[^:]+): (?P<cases>\d+) cases, (?P<failures>\d+) failures"
                  r"(, (?P<extra>\d+) (?P<extra_name>[a-z ]+))?$")


def read_run(path):
    with open(path) as log:
        lines = log.read().splitlines()
    run = {"plusargs": lines[0] if lines else "", "counts": {}, "extras": {}, "problems": []}
    for line in lines:
        match = LINE.match(line)
        if match:
            run["counts"][match["name"]] = (int(match["cases"]), int(match["failures"]))
            if match["extra"] is not None:
                run["extras"][match["extra_name"]] = int(match["extra"])
    status = lines[-1] if lines and lines[-1].startswith("exit ") else "exit unknown"
    if status != "exit 0":
        run["problems"].append(f"simulator {status}")
    if "BENCH PASS" not in lines:
        run["problems"].append("no BENCH PASS")
    if "PASS sram_gate" not in lines:
        run["problems"].append("no PASS sram_gate")
    for name, _ in SCENARIOS:
        if name not in run["counts"]:
            run["problems"].append(f"no line for {name}")
    for _, extra, _, _ in EXTRAS:
        if extra not in run["extras"]:
            run["problems"].append(f"no count of {extra}")
    return run


def main():
    parser = argparse.ArgumentParser(description="case counts of the SRAM clock gate runs")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    runs = [read_run(path) for path in arguments.logs]
    width = max(len(run["plusargs"]) for run in runs)
    titles = [short for _, short in SCENARIOS] + [short for _, _, short, _ in EXTRAS]
    print(f"{'run':<{width}}  " + "  ".join(f"{title:>10}" for title in titles) + "  result")
    totals = {name: [0, 0] for name, _ in SCENARIOS}
    extra_totals = {extra: 0 for _, extra, _, _ in EXTRAS}
    failed = 0
    for run in runs:
        cells = []
        for name, _ in SCENARIOS:
            cases, failures = run["counts"].get(name, (0, 0))
            totals[name][0] += cases
            totals[name][1] += failures
            cells.append(f"{cases}/{failures}")
        for _, extra, _, _ in EXTRAS:
            count = run["extras"].get(extra, 0)
            extra_totals[extra] += count
            cells.append(str(count))
        result = "pass" if not run["problems"] else "FAIL: " + ", ".join(run["problems"])
        failed += bool(run["problems"])
        print(f"{run['plusargs']:<{width}}  " + "  ".join(f"{cell:>10}" for cell in cells) + f"  {result}")
    cells = [f"{cases}/{failures}" for cases, failures in totals.values()] + [str(count) for count in extra_totals.values()]
    print(f"{'all runs':<{width}}  " + "  ".join(f"{cell:>10}" for cell in cells))
    print("cases/failures for each line, then the counts within the first two")

    unreached = [name for name, (cases, _) in totals.items() if cases == 0]
    unreached += [f"{name} with {extra}" for name, extra, _, needed in EXTRAS if needed and extra_totals[extra] == 0]
    if failed:
        print(f"FAIL sram-gate-check: {failed} of {len(runs)} runs failed")
        return 1
    if unreached:
        print("FAIL sram-gate-check: no run reached " + ", ".join(unreached))
        return 1
    print(f"PASS sram-gate-check: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

BUDGET_CYCLES = 290_000
CYCLES_LINE = re.compile(r"^FIGURE cycles (.*)$", re.M)
WALLTIME = re.compile(r"walltime ([0-9.]+) s")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)


# Run names as the sign-off gives them: the plusargs of a run without their
# plus signs, joined by commas.
def run_names(design):
    plusargs = json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]
    return [",".join(word[1:] if word.startswith("+") else word for word in entry.split()) for entry in plusargs]


def read_run(path, passed):
    text = path.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    if passed and verdicts[-1:] != ["PASS"]:
        return None, None, "does not end with BENCH PASS"
    found = CYCLES_LINE.findall(text)
    if not found:
        return None, None, "no FIGURE cycles line"
    if len(set(value.strip() for value in found)) > 1:
        return None, None, f"{len(found)} FIGURE cycles lines that disagree"
    value = found[0].strip()
    if not re.fullmatch(r"\d+", value):
        return None, None, f"unparsable cycle count '{value}'"
    seconds = WALLTIME.search(text)
    return int(value), float(seconds.group(1)) if seconds else None, None


def main():
    parser = argparse.ArgumentParser(description="Sums the core cycles of the top's bench runs against the budget.")
    parser.add_argument("folder", help="bench folder of a sign-off run (OUT/bench)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--budget", type=int, default=BUDGET_CYCLES)
    parser.add_argument("--passed", action="store_true", help="every run must end with BENCH PASS")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    try:
        names = run_names(arguments.design)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  bench budget: cannot read the runs of {arguments.design}: {error}")
        return 1
    if not folder.is_dir():
        print(f"FAIL  bench budget: no folder {folder}")
        return 1

    problems = []
    total_cycles = 0
    total_seconds = 0.0
    print(f"{'run':<64} {'cycles':>9} {'seconds':>8}")
    for name in names:
        path = folder / f"run.{name}.log"
        if not path.is_file():
            problems.append(f"{name}: no log {path.name}")
            print(f"{name:<64} {'missing':>9} {'-':>8}")
            continue
        cycles, seconds, problem = read_run(path, arguments.passed)
        if problem:
            problems.append(f"{name}: {problem}")
            print(f"{name:<64} {'-':>9} {'-':>8}")
            continue
        total_cycles += cycles
        total_seconds += seconds or 0.0
        shown = f"{seconds:.2f}" if seconds is not None else "-"
        print(f"{name:<64} {cycles:>9,} {shown:>8}")
    listed = {f"run.{name}.log" for name in names}
    for path in sorted(folder.glob("run.*.log")):
        if path.name not in listed:
            problems.append(f"{path.name} is not a run of {arguments.design}")
    print(f"{'total':<64} {total_cycles:>9,} {total_seconds:>8.2f}")

    if total_cycles > arguments.budget:
        problems.append(f"{total_cycles:,} core cycles, over the budget of {arguments.budget:,}")
    if problems:
        for problem in problems:
            print(f"FAIL  bench budget: {problem}")
        return 1
    print(f"PASS  bench budget: {total_cycles:,} of {arguments.budget:,} core cycles in {len(names)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy the run logs of a bench folder with one run's cycle count "
                                                 "removed, or raised so that all runs add up to a given total.")
    parser.add_argument("folder")
    parser.add_argument("--run", required=True, help="run name, as in run.NAME.log")
    parser.add_argument("--drop", action="store_true", help="remove the run's FIGURE cycles line")
    parser.add_argument("--total", type=int, help="raise the run's count until the runs add up to this")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.drop == (arguments.total is not None):
        sys.exit("break_bench_logs: give either --drop or --total")

    source = pathlib.Path(arguments.folder)
    logs = sorted(source.glob("run.*.log"))
    target = source / f"run.{arguments.run}.log"
    if target not in logs:
        sys.exit(f"break_bench_logs: no log of run {arguments.run} in {source}")
    texts = {path: path.read_text(errors="replace") for path in logs}
    counts = {path: CYCLES_LINE.search(text) for path, text in texts.items()}
    if not counts[target]:
        sys.exit(f"break_bench_logs: {target.name} has no FIGURE cycles line to change")

    if arguments.drop:
        texts[target] = CYCLES_LINE.sub("", texts[target])
        print(f"break_bench_logs: removed the cycle count of {arguments.run}")
    else:
        others = sum(int(count.group(1)) for path, count in counts.items() if count and path != target)
        raised = arguments.total - others
        if raised <= int(counts[target].group(1)):
            sys.exit(f"break_bench_logs: the runs already add up to {arguments.total} or more")
        texts[target] = CYCLES_LINE.sub(f"FIGURE cycles {raised}", texts[target])
        print(f"break_bench_logs: {arguments.run} now counts {raised} cycles, {arguments.total} in all")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        (out / path.name).write_text(text)


if __name__ == "__main__":
    main()

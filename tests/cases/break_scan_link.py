#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="break one scan link in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--skip", type=int, default=100, help="the n-th scan flop fed directly by another one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    flops = []
    for match in INSTANCE.finditer(text):
        if SCAN_FLOP.match(match.group(2)):
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(4)))
            flops.append((match, pins))
    by_output = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

    candidates = [(match, pins) for match, pins in flops if pins.get("SI") in by_output]
    if len(candidates) < arguments.skip:
        print(f"only {len(candidates)} scan flops are fed directly by another scan flop", file=sys.stderr)
        return 1
    match, pins = candidates[arguments.skip - 1]
    skipped_match, skipped_pins = by_output[pins["SI"]]

    start, end = match.span(4)
    connections = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({skipped_pins['SI']})", text[start:end])
    with open(arguments.out, "w") as target:
        target.write(text[:start] + connections + text[end:])
    print(f"{match.group(3).strip()} now takes SI from {skipped_pins['SI']}, skipping {skipped_match.group(3).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

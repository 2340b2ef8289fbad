#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  abstract: {error}")
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    order = [match.group(1) for match in PIN.finditer(text)]
    rest = PIN.sub("", text)
    if not pins:
        sys.exit(f"FAIL  abstract: {path} holds no PIN")
    return pins, order, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_pins, ref_order, ref_rest = read(args.reference)
    pins, order, rest = read(args.candidate)
    faults = []
    for name in sorted(set(ref_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(ref_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(ref_pins)):
        if pins[name] != ref_pins[name]:
            faults.append(f"pin {name} differs")
    if rest != ref_rest:
        faults.append("the macro outside its pins (size, class, obstructions) differs")
    for fault in faults[:20]:
        print(f"abstract: {fault}")
    if faults:
        sys.exit(f"FAIL  abstract: {args.candidate} differs from {args.reference} in {len(faults)} places")
    note = ""
    if order != ref_order:
        first = [name for name in order if order.index(name) < ref_order.index(name)][:4]
        note = f", listed in another order, with {', '.join(first)} moved ahead"
    print(f"PASS  abstract: {args.candidate} equals {args.reference} ({len(pins)} pins{note})")


if __name__ == "__main__":
    main()

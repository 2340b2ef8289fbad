#!/usr/bin/env python3
import argparse
import re
import sys

# The kit ships RVT cell models only. LVT and SLVT cells share their function, so their modules are the
# RVT modules under the other suffix. The primitives stay once.
FLAVORS = ("L", "SL")
MODULE = re.compile(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="cell models for every Vt from the RVT models")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--replace", help="models that take the place of the kit's modules of the same name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    replacements = {}
    if arguments.replace:
        with open(arguments.replace) as source:
            replacements = {match.group(1): match.group(0) for match in MODULE.finditer(source.read())}

    pieces = []
    copies = []
    for path in arguments.models:
        with open(path) as source:
            text = source.read()
        text = MODULE.sub(lambda match: replacements.get(match.group(1), match.group(0)), text)
        pieces.append(text)
        modules = [match.group(0) for match in MODULE.finditer(text)]
        for flavor in FLAVORS:
            copies.extend(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for module in modules)
    if not copies:
        print("no RVT cell modules found", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as target:
        target.write("\n".join(pieces))
        target.write("\n")
        target.write("\n\n".join(copies))
        target.write("\n")
    print(f"{len(copies)} LVT and SLVT modules written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

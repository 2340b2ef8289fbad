#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": name.lstrip("\\"), "pins": pins, "span": match.span(3)})
    return instances


# Buffers keep the polarity of the reset and inverters flip it. The walk ends at the first other cell,
# or at an input port.
def reset_polarity(net, drivers, reset_prefix):
    inverted = False
    while True:
        if net == reset_prefix:
            return inverted
        if net not in drivers:
            return None
        instance = drivers[net]
        if instance["name"].startswith(reset_prefix):
            return inverted
        if instance["cell"].startswith("BUF"):
            net = instance["pins"]["A"]
        elif instance["cell"].startswith("INV"):
            net = instance["pins"]["A"]
            inverted = not inverted
        else:
            return None


def main():
    parser = argparse.ArgumentParser(description="tie off the reset term at the data input of one flop")
    parser.add_argument("netlist")
    parser.add_argument("--flop", required=True, help="register name, as in u_rx_buffer.req_ready")
    parser.add_argument("--reset", required=True,
                        help="input port or instance name prefix of the reset source, which drives an active-low reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances = read_instances(text)
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance

    flops = [instance for instance in instances if instance["name"].startswith(arguments.flop + "$") and "D" in instance["pins"]]
    if len(flops) != 1:
        print(f"{len(flops)} flops named {arguments.flop} in {arguments.netlist}", file=sys.stderr)
        return 1
    flop = flops[0]

    # DATA GATE
    # Hold buffers and inverters may sit between the gate that takes the reset and the flop.
    gate = drivers.get(flop["pins"]["D"])
    while gate is not None and gate["cell"].startswith(("BUF", "INV")):
        if reset_polarity(gate["pins"]["A"], drivers, arguments.reset) is not None:
            break
        gate = drivers.get(gate["pins"]["A"])
    if gate is None:
        print(f"no gate drives the data input of {flop['name']}", file=sys.stderr)
        return 1

    # Each reset input of the gate is tied to the level of a released reset.
    ties = {}
    for pin, net in gate["pins"].items():
        if pin in OUTPUT_PINS:
            continue
        inverted = reset_polarity(net, drivers, arguments.reset)
        if inverted is not None:
            ties[pin] = (net, "1'b0" if inverted else "1'b1")
    if not ties:
        print(f"the gate {gate['name']} at {flop['name']} takes no reset from {arguments.reset}", file=sys.stderr)
        return 1

    start, end = gate["span"]
    body = text[start:end]
    for pin, (net, level) in ties.items():
        tied = body.replace(f".{pin}({net})", f".{pin}({level})")
        if tied == body:
            print(f"pin {pin} of {gate['name']} could not be rewritten", file=sys.stderr)
            return 1
        body = tied
    with open(arguments.out, "w") as target:
        target.write(text[:start] + body + text[end:])
    for pin, (net, level) in sorted(ties.items()):
        print(f"{flop['name']}: {gate['cell']} {gate['name']} pin {pin} tied to {level} in place of the reset net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

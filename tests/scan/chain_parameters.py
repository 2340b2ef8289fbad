#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Cells that a scan path may pass through, with the pins that carry it and whether they invert. A
# lockup latch opens while its clock is low, so it takes no shift cycle. Assignments are read as buffers.
PASS_THROUGH = (
    (re.compile(r"^(BUF|HB\d|assign$)"), "A", "Y", False),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", True),
    (re.compile(r"^DLL"), "D", "Q", False),
)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SLICE_MODULE = "vdtlb_slice"
SLICE_CHAINS = 2


class NetlistError(Exception):
    pass


# Bus connections are written as concatenations, most significant bit first.
def expand(pin, net):
    net = net.strip()
    if not net.startswith("{"):
        return {pin: net}
    bits = [bit.strip() for bit in net.strip("{}").split(",")]
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def read_instances(path):
    with open(path) as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            pins.update(expand(pin, net))
        instances.append((match.group(1), match.group(2), pins))
    if not instances:
        raise NetlistError(f"{path}: no cell instances")
    # An assignment joins two nets, as the writer does for ports driven straight from a cell.
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        instances.append(("assign", f"assign {target}", {"A": source, "Y": target}))
    return modules[0], instances


def trace_chains(instances, chain_count, blocks):
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((master, name, pin))
    pins_of = {name: pins for _, name, pins in instances}

    # Follows one net through buffers and inverters to every scan input and scan output it reaches.
    def reach(net, inverted, seen):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, None, inverted))
        for master, name, pin in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, None, inverted))
                continue
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if master in blocks and block_input:
                found.append(("block", name, (master, int(block_input.group(1))), inverted))
                continue
            for pattern, input_pin, output_pin, inverts in PASS_THROUGH:
                if pattern.match(master) and pin == input_pin and name not in seen:
                    seen.add(name)
                    found.extend(reach(pins_of[name][output_pin], inverted ^ inverts, seen))
        return found

    chains = []
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        visited = set()
        while True:
            targets = reach(net, inverted, set())
            if len(targets) != 1:
                listed = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets[:4]) or "nothing"
                raise NetlistError(f"chain {chain}: after {length} flops the path from {net} reaches {listed}")
            kind, name, block, inverted = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends at {name}")
                break
            if (name, block) in visited:
                raise NetlistError(f"chain {chain} loops at {name}")
            visited.add((name, block))
            if kind == "block":
                master, index = block
                block_length, block_inverted = blocks[master][index]
                length += block_length
                inverted ^= block_inverted
                net = pins_of[name][f"scan_out[{index}]"]
                continue
            length += 1
            # The flop stores SI and drives QN, so every stage inverts once more.
            inverted = not inverted
            net = pins_of[name]["QN"]
        chains.append((length, inverted))
    return chains


def main():
    parser = argparse.ArgumentParser(description="chain lengths and polarities of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--slice-netlist", help="stitched slice netlist, for a top whose chains end in the slices")
    parser.add_argument("--out", required=True, help="SystemVerilog include with the chain parameters")
    arguments = parser.parse_args()

    try:
        blocks = {}
        if arguments.slice_netlist:
            _, slice_instances = read_instances(arguments.slice_netlist)
            blocks[SLICE_MODULE] = trace_chains(slice_instances, SLICE_CHAINS, {})
        module, instances = read_instances(arguments.netlist)
        chains = trace_chains(instances, arguments.chains, blocks)
    except (OSError, KeyError, NetlistError) as error:
        print(f"FAIL  chain trace: {error}")
        return 1

    flops = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    for chain, (length, inverted) in enumerate(chains):
        print(f"chain {chain}: {length} flops, scan_out {'inverted' if inverted else 'upright'}")
    print(f"{module}: {flops} scan flops of its own, {sum(length for length, _ in chains)} on the chains")

    lengths = ", ".join(str(length) for length, _ in chains)
    polarities = ", ".join(f"1'b{int(inverted)}" for _, inverted in chains)
    with open(arguments.out, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{polarities}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

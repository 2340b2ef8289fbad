#!/usr/bin/env python3
import argparse
import collections
import re
import sys

GROUPS = [
    ("from synthesis", ["kept as synthesized", "scan twins", "resized by repair"]),
    ("added by the layout", ["port buffers", "slice crossing repeaters", "hold buffers", "clock tree",
                             "scan lockup", "tie cells", "spare cells", "timing repair", "other"]),
    ("physical only", ["taps and endcaps", "fill and decap"]),
    ("macros", ["slices"]),
]
REPAIR_NAMES = re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|gain|clone)\d")
SPARE_NAMES = re.compile(r"^spare_\d+_")


def fail(message):
    print(f"FAIL  cell growth: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LIBRARY VIEWS
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()

    @property
    def repeater(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1 and self.kind == "CORE"


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                if words[1] == "INPUT":
                    macro.inputs.add(pin)
                elif words[1] == "OUTPUT":
                    macro.outputs.add(pin)
            elif pin and words[:2] == ["USE", "CLOCK"]:
                macro.clocks.add(pin)
    if not macros:
        fail("no MACRO in the LEF files " + " ".join(paths))
    return macros


# SYNTHESIZED NETLIST
def read_netlist(path):
    text = read_text(path)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} must hold exactly one module, the flattened top")
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name[1:] if name.startswith("\\") else name] = master
    if not cells:
        fail(f"{path} holds no cell instance")
    return cells


# PLACED DEF
def def_section(text, keyword, path):
    match = re.search(rf"^\s*{keyword} (\d+) ;(.*?)^\s*END {keyword}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {keyword} section")
    return int(match.group(1)), [item for item in match.group(2).split(";") if item.strip()]


def read_def(path):
    text = read_text(path)
    declared, items = def_section(text, "COMPONENTS", path)
    components = {}
    for item in items:
        words = item.split()
        components[unescape(words[1])] = words[2]
    if not components or len(components) != declared:
        fail(f"{path} declares {declared} components and {len(components)} were read")

    ports = {}
    for item in def_section(text, "PINS", path)[1]:
        name = re.search(r"-\s+(\S+)", item).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        ports[unescape(name)] = (unescape(net.group(1)) if net else None,
                                 direction.group(1) if direction else "INPUT")

    nets = {}
    for item in def_section(text, "NETS", path)[1]:
        head = re.split(r"\s\+\s", " " + item.strip(), maxsplit=1)[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(cell), unescape(pin)) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not nets:
        fail(f"{path} has no signal nets")
    return components, ports, nets


# CONNECTIVITY
class Layout:
    def __init__(self, components, ports, nets, macros):
        self.components = components
        self.macros = macros
        self.port_nets = {net: port for port, (net, _) in ports.items() if net}
        self.port_direction = {port: direction for port, (_, direction) in ports.items()}
        self.net_of = {}
        self.nets = nets
        for net, pins in nets.items():
            for cell, pin in pins:
                self.net_of[(cell, pin)] = net

    def macro(self, cell):
        return self.macros[self.components[cell]]

    def is_repeater(self, cell):
        return cell in self.components and self.macro(cell).repeater

    def sinks(self, net):
        for cell, pin in self.nets.get(net, []):
            if cell == "PIN":
                if self.port_direction.get(pin) == "OUTPUT":
                    yield cell, pin
            elif pin in self.macro(cell).inputs:
                yield cell, pin

    def driver(self, net):
        for cell, pin in self.nets.get(net, []):
            if cell == "PIN":
                if self.port_direction.get(pin) == "INPUT":
                    return cell, pin
            elif pin in self.macro(cell).outputs:
                return cell, pin
        return None

    def endpoints(self, cell):
        found = []
        todo = [cell]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            output = next(iter(self.macro(current).outputs))
            for sink in self.sinks(self.net_of.get((current, output))):
                if sink[0] != "PIN" and self.is_repeater(sink[0]):
                    todo.append(sink[0])
                else:
                    found.append(sink)
        return found

    def source(self, cell):
        seen = set()
        while cell not in seen:
            seen.add(cell)
            pin = next(iter(self.macro(cell).inputs))
            start = self.driver(self.net_of.get((cell, pin)))
            if start is None or start[0] == "PIN" or not self.is_repeater(start[0]):
                return start
            cell = start[0]
        return None

    def on_port_net(self, cell):
        macro = self.macro(cell)
        return any(self.net_of.get((cell, pin)) in self.port_nets for pin in macro.inputs | macro.outputs)

    def is_block_pin(self, end):
        return end is not None and end[0] != "PIN" and self.macro(end[0]).kind == "BLOCK"

    def is_clock_pin(self, end):
        if end[0] == "PIN":
            return False
        return end[1] in self.macro(end[0]).clocks or (self.is_block_pin(end) and end[1].startswith("clk"))


def pin_group(layout, end):
    if end is None:
        return "undriven"
    cell, pin = end
    base = re.sub(r"\[\d+\]", "", pin)
    if cell == "PIN":
        return f"port {base}"
    if layout.is_block_pin(end):
        return re.sub(r"\d+$", "*", cell) + "/" + base
    unit = cell.split(".")[0] if "." in cell else "top logic"
    return f"{unit}/{base}"


# CLASSES
def added_kind(layout, cell):
    name = cell
    macro = layout.macro(cell)
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if re.match(r"^(eco_)?hold", name):
        return "hold buffers"
    if re.match(r"^(clkbuf|clkload|clk_slice)", name):
        return "clock tree"
    if name.startswith("scan_lockup"):
        return "scan lockup"
    if SPARE_NAMES.match(name):
        return "spare cells"
    if macro.kind.startswith("CORE TIE"):
        return "tie cells"
    if macro.repeater:
        if layout.on_port_net(cell):
            return "port buffers"
        ends = layout.endpoints(cell)
        if any(layout.is_clock_pin(end) for end in ends):
            return "clock tree"
        if any(layout.is_block_pin(end) for end in ends) or layout.is_block_pin(layout.source(cell)):
            return "slice crossing repeaters"
    if REPAIR_NAMES.match(name):
        return "timing repair"
    return "other"


def classify(synthesized, layout):
    kinds = {}
    for cell, master in layout.components.items():
        macro = layout.macro(cell)
        if macro.kind == "BLOCK":
            kinds[cell] = "slices"
        elif macro.kind.startswith("CORE WELLTAP") or macro.kind.startswith("ENDCAP"):
            kinds[cell] = "taps and endcaps"
        elif macro.kind.startswith("CORE SPACER"):
            kinds[cell] = "fill and decap"
        elif cell in synthesized:
            before = synthesized[cell]
            if before == master:
                kinds[cell] = "kept as synthesized"
            elif before.startswith("DFF") and master.startswith("SDF"):
                kinds[cell] = "scan twins"
            else:
                kinds[cell] = "resized by repair"
        else:
            kinds[cell] = added_kind(layout, cell)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Cells added between synthesis and the final layout, by kind.")
    parser.add_argument("synthesized", help="synthesized netlist (Verilog)")
    parser.add_argument("placed", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--trace", action="append", default=[], metavar="KIND",
                        help="list the sources and endpoints of the cells of one kind, such as 'hold buffers'")
    parser.add_argument("--trace-lines", type=int, default=20, help="routes listed for each traced kind")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    synthesized = read_netlist(arguments.synthesized)
    components, ports, nets = read_def(arguments.placed)
    missing = sorted({master for master in list(components.values()) + list(synthesized.values())
                      if master not in macros or macros[master].area is None})
    if missing:
        fail(f"no LEF view for {len(missing)} masters, such as {', '.join(missing[:4])}")
    layout = Layout(components, ports, nets, macros)
    kinds = classify(synthesized, layout)

    counts = collections.Counter(kinds.values())
    areas = collections.defaultdict(float)
    for cell, kind in kinds.items():
        areas[kind] += macros[components[cell]].area

    # TABLE
    print(f"{'kind':<28} {'cells':>8} {'area um2':>12}")
    total = 0
    for group, names in GROUPS:
        print(group)
        for name in names:
            print(f"  {name:<26} {counts[name]:>8,} {areas[name]:>12,.1f}")
        total += sum(counts[name] for name in names)
        if group == "added by the layout":
            logic = [name for group_name, names in GROUPS[:2] for name in names]
            print(f"{'placed cells':<28} {sum(counts[name] for name in logic):>8,} "
                  f"{sum(areas[name] for name in logic):>12,.1f}")
    print(f"{'all components':<28} {total:>8,}")

    standard = [cell for cell, master in synthesized.items() if macros[master].kind != "BLOCK"]
    removed = [cell for cell in standard if cell not in components]
    added = sum(counts[name] for name in GROUPS[1][1])
    print(f"synthesized cells {len(standard):,}, {len(removed):,} of them removed by the layout, {added:,} cells added")

    if total != len(components):
        fail(f"the kinds hold {total} cells and the DEF {len(components)}")
    kept = sum(counts[name] for name in GROUPS[0][1])
    if kept + len(removed) != len(standard):
        fail(f"{kept} synthesized cells placed and {len(removed)} removed, against {len(standard)} synthesized")

    physical = [cell for cell, kind in kinds.items() if kind in GROUPS[2][1]]
    wired = [cell for cell in physical
             if any((cell, pin) in layout.net_of for pin in layout.macro(cell).inputs | layout.macro(cell).outputs)]
    print(f"physical cells on signal nets: {len(wired)}")

    others = sorted(cell for cell, kind in kinds.items() if kind == "other")
    if others:
        print(f"other ({len(others)}):")
        for cell in others:
            print(f"  {cell} {components[cell]}")

    # TRACE
    kinds_known = [name for _, names in GROUPS for name in names]
    for kind in arguments.trace:
        if kind not in kinds_known:
            fail(f"no kind '{kind}'")
        routes = collections.Counter()
        starts = collections.defaultdict(set)
        names = collections.Counter()
        for cell in (cell for cell, name in kinds.items() if name == kind):
            names[re.sub(r"_?\d.*$", "", cell)] += 1
            if not macros[components[cell]].repeater:
                routes[("not a repeater", components[cell])] += 1
                continue
            start = layout.source(cell)
            ends = sorted({pin_group(layout, end) for end in layout.endpoints(cell)})
            route = (pin_group(layout, start), ", ".join(ends))
            routes[route] += 1
            starts[route].add(start)
        print(f"{kind}, {counts[kind]:,} cells, by name: "
              + ", ".join(f"{name}* {count:,}" for name, count in names.most_common(6)))
        print(f"  {'cells':>6} {'sources':>7}  source -> endpoints")
        for route, count in routes.most_common(arguments.trace_lines):
            print(f"  {count:>6,} {len(starts[route]):>7,}  {route[0]} -> {route[1]}")
        if len(routes) > arguments.trace_lines:
            rest = sum(count for _, count in routes.most_common()[arguments.trace_lines:])
            print(f"  {rest:>6,}          in {len(routes) - arguments.trace_lines} more routes")

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_growth  # noqa: E402

# Synthesized cells are coloured by the unit that their instance name names, and cells that the layout
# added by their class in checks/cell_growth.py, so the legend gives that script's count for each class.
# Fill, decap and taps are drawn dim, so the rows show where the spine and the centre channel are.
SYNTHESIZED = ("kept as synthesized", "scan twins", "resized by repair")
UNITS = [
    ("dispatch", r"^u_dispatch\.", "#ff4040"),
    ("rx path", r"^u_rx_", "#ffa500"),
    ("tx path", r"^u_tx_", "#ffe040"),
    ("fill", r"^u_fill\.", "#40d040"),
    ("invalidation", r"^u_inv\.", "#40e0e0"),
    ("registers", r"^u_registers\.", "#4080ff"),
    ("AHB", r"^u_ahb\.", "#c060ff"),
    ("other logic", r"", "#7a5c3a"),
]
CLASSES = [
    ("clock tree", "#ffffff"),
    ("hold buffers", "#ff60c0"),
    ("port buffers", "#a0ffa0"),
    ("timing repair", "#8c8c8c"),
    ("slice crossing repeaters", "#e0e0a0"),
    ("spare cells in use", "#00ffff"),
    ("spare cells", "#ff8000"),
    ("scan lockup", "#ff0000"),
    ("tie cells", "#606060"),
    ("other", "#5050a0"),
]
ROWS_COLOUR = "#262626"
SLICE_COLOUR = "#8a8a8a"
PIN_COLOUR = "#ffffff"
LEGEND_HEIGHT = 0.16


def fail(message):
    print(f"FAIL  top image: {message}")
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


# LIBRARY VIEWS
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = "SIGNAL"
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "size": None, "pins": []})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
                x1, y1, x2, y2 = map(float, words[1:5])
                macro["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
    return macros


# FINAL DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{path} has no units, die area or components")
    scale = 1.0 / int(units.group(1))
    cells = []
    for item in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) * scale, int(y) * scale, orient))
    if not cells:
        fail(f"{path} has no placed component")
    ports = []
    section = re.search(r"^\s*PINS \d+ ;(.*?)^\s*END PINS", text, re.M | re.S)
    for item in section.group(1).split(";") if section else []:
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if place:
            ports.append((int(place.group(1)) * scale, int(place.group(2)) * scale))
    die_box = [int(value) * scale for value in die.groups()]
    return die_box, cells, ports


def place_point(x, y, width, height, orient, px, py):
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    fail(f"orientation {orient} is not drawn")


def colour(value):
    return int(value[1:], 16)


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed top: slices, units of the spine and pins.")
    parser.add_argument("placed", help="final DEF of the top")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top, for the classes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and slice LEF files")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    parser.add_argument("--spare-record", help="spare cell record of an ECO, whose used cells are drawn apart")
    arguments = parser.parse_args()

    used_spares = set()
    if arguments.spare_record:
        section = None
        for line in read_text(arguments.spare_record).splitlines():
            if line and not line.startswith(" "):
                section = line.strip()
            elif section == "used" and line.strip():
                used_spares.add(line.split()[0])
        if not used_spares:
            fail(f"{arguments.spare_record} lists no used spare cell")
    macros = read_lefs(arguments.lef)
    die, cells, ports = read_def(arguments.placed)
    missing = sorted({master for _, master, *_ in cells if master not in macros or macros[master]["size"] is None})
    if missing:
        fail(f"no LEF view for {len(missing)} masters, such as {', '.join(missing[:4])}")

    # CLASSES
    growth_macros = cell_growth.read_lefs(arguments.lef)
    components, growth_ports, nets = cell_growth.read_def(arguments.placed)
    kinds = cell_growth.classify(cell_growth.read_netlist(arguments.synth),
                                 cell_growth.Layout(components, growth_ports, nets, growth_macros))
    unknown = sorted({kind for kind in kinds.values()} - set(SYNTHESIZED) - {label for label, _ in CLASSES}
                     - {"slices", "taps and endcaps", "fill and decap", "spare cells"})
    if unknown:
        fail(f"no colour for the classes {', '.join(unknown)}")
    keys = [(label, fill) for label, _, fill in UNITS] + CLASSES
    class_index = {label: len(UNITS) + index for index, (label, _) in enumerate(CLASSES)}

    # GEOMETRY
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vdtlb_top")
    layer_rows = layout.layer(1, 0)
    layer_slices = layout.layer(2, 0)
    layer_pins = layout.layer(3, 0)
    layer_labels = layout.layer(4, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(keys))]
    unit_rules = [re.compile(pattern) for _, pattern, _ in UNITS]
    counts = [0] * len(keys)

    for name, master, x, y, orient in cells:
        macro = macros[master]
        width, height = macro["size"]
        box = db.DBox(x, y, x + width, y + height)
        if macro["class"] == "BLOCK":
            top.shapes(layer_slices).insert(box)
            label = db.DText(name, db.DTrans(box.center()))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layer_labels).insert(label)
            for px, py in macro["pins"]:
                cx, cy = place_point(x, y, width, height, orient, px, py)
                top.shapes(layer_pins).insert(db.DBox(cx - 0.3, cy - 0.8, cx + 0.3, cy + 0.8))
        elif macro["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            top.shapes(layer_rows).insert(box)
        else:
            if name not in kinds:
                fail(f"{name} has no class")
            if name in used_spares:
                index = class_index["spare cells in use"]
            elif kinds[name] in SYNTHESIZED:
                index = next(index for index, rule in enumerate(unit_rules) if rule.search(name))
            else:
                index = class_index[kinds[name]]
            top.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
    for x, y in ports:
        top.shapes(layer_pins).insert(db.DBox(x - 1.2, y - 1.2, x + 1.2, y + 1.2))

    # LEGEND
    die_left, die_bottom, die_right, die_top = die
    die_width = die_right - die_left
    key_size = 0.03 * die_width * LEGEND_HEIGHT
    key_y = die_bottom - 0.45 * LEGEND_HEIGHT * (die_top - die_bottom)
    columns = 6
    step = die_width / columns
    shown = [index for index, count in enumerate(counts) if count > 0]
    for position, index in enumerate(shown):
        label = keys[index][0].replace("slice crossing repeaters", "crossing repeaters")
        key_x = die_left + (position % columns) * step + 0.02 * die_width
        row_y = key_y - (position // columns) * 3.0 * key_size
        top.shapes(unit_layers[index]).insert(db.DBox(key_x, row_y, key_x + 2 * key_size, row_y + 2 * key_size))
        text = db.DText(f"{label} ({counts[index]:,})", db.DTrans(db.DVector(key_x + 3 * key_size, row_y + key_size)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer_labels).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "0.1")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, solid=True, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour(fill)
        node.frame_color = colour(frame)
        node.dither_pattern = 0 if solid else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(layer_rows, ROWS_COLOUR, ROWS_COLOUR)
    show(layer_slices, "#000000", SLICE_COLOUR, solid=False, width=2)
    for layer, (_, fill) in zip(unit_layers, keys):
        show(layer, fill, fill)
    show(layer_pins, PIN_COLOUR, PIN_COLOUR)
    show(layer_labels, "#ffffff", "#ffffff", width=0)
    view.max_hier()

    legend_bottom = die_bottom - LEGEND_HEIGHT * (die_top - die_bottom)
    target = db.DBox(die_left, legend_bottom, die_right, die_top)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, target, False)
    print(f"top image: {arguments.out}, {arguments.width} x {height} pixels, {len(cells):,} components, "
          f"{len(ports)} ports")
    for (label, _), count in zip(keys, counts):
        print(f"  {label:<26} {count:>8,}")


if __name__ == "__main__":
    main()

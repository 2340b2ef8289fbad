#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Clock wires are drawn by layer, the clock cells as white boxes and the slices as grey frames.
LAYER_COLOURS = {"M2": "#606060", "M3": "#909090", "M4": "#4080ff", "M5": "#40c0ff", "M6": "#40e040",
                 "M7": "#ff4040"}
CELL_COLOUR = "#ffffff"
SLICE_COLOUR = "#8a8a8a"
WIRE_WIDTH = 0.6


def fail(message):
    print(f"FAIL  clock image: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path, sizes):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                        text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    slices = []
    cells = []
    for name, master, x, y in re.findall(r"\n\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         components):
        x, y = float(x) / units, float(y) / units
        if master in sizes and name.startswith("u_slice"):
            width, height = sizes[master]
            slices.append(db.DBox(x, y, x + width, y + height))
        elif name.startswith(("clkbuf", "clkload")) or ".u_gate." in name or "_gate.u_cell" in name:
            width, height = sizes.get(master, (1.0, 0.27))
            cells.append(db.DBox(x, y, x + width, y + height))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = {layer: [] for layer in LAYER_COLOURS}
    for block in re.split(r"\n\s+- ", nets)[1:]:
        if "USE CLOCK" not in block:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)(?: TAPER)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)",
                                        block):
            if layer not in wires:
                continue
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                if previous is None:
                    previous = (float(x) / units, float(y) / units)
                    continue
                point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
                wires[layer].append((previous, point))
                previous = point
    return die, slices, cells, wires


def colour(text):
    return int(text[1:], 16)


def main():
    parser = argparse.ArgumentParser(description="Draws the routed clock nets of the top.")
    parser.add_argument("routed", help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and slice LEF files")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; the whole die if not given")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, slices, cells, wires = read_def(arguments.routed, sizes)
    if not slices:
        fail("no slice in the DEF")
    if not any(wires.values()):
        fail("no routed clock wire in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layer_slices = layout.layer(1, 0)
    layer_cells = layout.layer(2, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    for box in slices:
        top.shapes(layer_slices).insert(box)
    for box in cells:
        top.shapes(layer_cells).insert(box)
    for name, segments in wires.items():
        for start, end in segments:
            top.shapes(wire_layers[name]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH))

    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, solid=True, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour(fill)
        node.frame_color = colour(fill)
        node.dither_pattern = 0 if solid else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(layer_slices, SLICE_COLOUR, solid=False, width=2)
    for name, layer in wire_layers.items():
        show(layer, LAYER_COLOURS[name])
    show(layer_cells, CELL_COLOUR)
    view.max_hier()

    target = db.DBox(*arguments.area) if arguments.area else db.DBox(*die)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, target, False)
    print(f"clock image: {arguments.out}, {arguments.width} x {height} pixels, {len(cells)} clock cells, "
          + ", ".join(f"{name} {len(segments)}" for name, segments in wires.items()))


if __name__ == "__main__":
    main()

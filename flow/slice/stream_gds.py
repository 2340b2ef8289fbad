import os
import sys

import pya

# Arguments come from klayout -rd: def_file, gds_file.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["R", "L", "SL"]
macros = ["fakeram_256x128", "fakeram7_64x256"]

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The LEF paths are given in full, because the technology file counts them from the DEF's folder and
# a DEF read from elsewhere would lose its vias with only a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# The kit's GDS replaces the LEF view of every cell. The SRAMs have no layout in the kit and stay
# empty black boxes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), merge)

for macro in macros:
    cell = layout.cell(macro)
    if cell is not None:
        cell.clear_shapes()

# The kit's GDS files hold every cell of the library. Cells that the design does not place are dropped.
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and cell.name not in placed and cell.parent_cells() == 0]
for index in unused:
    layout.delete_cell_rec(index)

missing = [name for name in placed if name not in macros and layout.cell(name).is_empty()]
if missing:
    print(f"stream_gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    sys.exit(1)

# PIN SHAPES
# The block pins come in on the pin datatype (251) alone. They are copied to the drawn metal
# (datatype 0), so that the wires of the top reach metal at the slice edge.
copied = 0
for metal in range(1, 10):
    pin_layer = layout.find_layer(metal * 10 if metal > 1 else 19, 251)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(metal * 10 if metal > 1 else 19, 0)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawn_layer).insert(shape)
        copied += 1
print(f"stream_gds: {copied} pin shapes copied to drawn metal")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {len(placed)} cell types under {top.name}")

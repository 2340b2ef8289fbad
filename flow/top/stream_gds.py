import os
import sys

import pya

# Arguments come from klayout -rd: def_file, gds_file. The slice views come from the environment.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
slice_lef = os.environ["SLICE_LEF"]
slice_gds = os.environ["SLICE_GDS"]
flavors = ["R", "L", "SL"]
srams = ["fakeram_256x128", "fakeram7_64x256"]

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The LEF paths are given in full, because the technology file counts them from the DEF's folder and
# a DEF read from elsewhere would lose its vias with only a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files.append(slice_lef)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
if "vdtlb_slice" not in placed:
    print("stream_gds: the DEF places no vdtlb_slice")
    sys.exit(1)

# CELL LAYOUTS
# The slice layout replaces the abstract of the slice, and the kit's GDS every standard cell of both
# levels. The slice layout brings the SRAMs as empty cells, since the kit has no layout for them.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(slice_gds, merge)
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), merge)

# The kit's GDS files hold every cell of the library. Cells that neither level places are dropped.
used = {top.cell_index()}
for index in top.each_child_cell():
    used.add(index)
    used.update(layout.cell(index).called_cells())
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.cell_index() not in used and cell.parent_cells() == 0]
for index in unused:
    layout.delete_cell_rec(index)

empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).name not in srams)
if empty:
    print(f"stream_gds: no layout for {len(empty)} cells, such as {empty[:5]}")
    sys.exit(1)
slice_cell = layout.cell("vdtlb_slice")
if slice_cell.child_instances() == 0:
    print("stream_gds: the slice cell holds no instances, so its layout was not merged")
    sys.exit(1)

# PIN SHAPES
# The top's ports come in on the pin datatype (251) alone, and they are copied to the drawn metal
# (datatype 0) as in the slice layout.
copied = 0
for metal in range(1, 10):
    layer_number = metal * 10 if metal > 1 else 19
    pin_layer = layout.find_layer(layer_number, 251)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(layer_number, 0)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawn_layer).insert(shape)
        copied += 1
print(f"stream_gds: {copied} port shapes copied to drawn metal")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {len(used)} cells under {top.name}, "
      f"slice layout from {slice_gds}")

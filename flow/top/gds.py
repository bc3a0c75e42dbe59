# Top GDS merge

import os
import sys

import klayout.db as db

def_path, slice_lef, slice_gds, gds_path = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]
black_boxes = ("fakeram",)

# Take the platform's layer map, but name every LEF by its full path. The technology file looks for the
# technology LEF beside the DEF, and a DEF read from elsewhere then loses every via with no more than a
# warning. The cell LEFs give each master its size, without which a flipped row (FS) or a mirrored slice (MX)
# is placed one height low.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names] + [os.path.abspath(slice_lef)]
options.lefdef_config.read_lef_with_def = False

print(f"gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# fill the cells that the DEF placed from the kit's cell layouts
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Merge the routed slice into its empty cell. Cells that the layout already holds, the kit's cells and the
# vias, are kept as they are and not added to a second time.
print(f"gds: merging {slice_gds}")
block = db.LoadLayoutOptions()
block.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(slice_gds, block)

# drop the library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on any placed cell that is still empty, other than the slices' SRAMs, which stay black boxes.
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith(black_boxes))
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

slices = [instance for instance in top.each_inst() if instance.cell.name == "rtu_slice"]
slice_cell = layout.cell("rtu_slice")
print(f"gds: {len(slices)} rtu_slice instances, each {slice_cell.bbox().width() * layout.dbu:.3f} x "
      f"{slice_cell.bbox().height() * layout.dbu:.3f} um with {len(list(slice_cell.each_inst()))} instances inside")
vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
print(f"gds: {top.name} holds {len(used)} cell and via masters, {vias} of them vias")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_path, save)
print(f"gds: wrote {gds_path}")

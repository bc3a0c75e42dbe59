# Slice GDS merge

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]
black_boxes = ("fakeram",)

# Take the platform's layer map, but name the technology LEF by its full path. The technology file looks for
# it beside the DEF, and a DEF read from elsewhere then loses every via with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The cell LEFs give each master its size, without which a flipped row (FS) is placed one row height low.
lef_names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
lef_names += ["fakeram7_128x64.lef", "fakeram_256x64.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False

print(f"gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Fill the cells that the DEF placed from the kit's cell layouts.
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Drop the library cells that the design does not place.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on any placed cell that is still empty, other than the SRAMs, which stay black boxes.
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith(black_boxes))
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
print(f"gds: {top.name} holds {len(used)} cell and via masters, {vias} of them vias")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_path, save)
print(f"gds: wrote {gds_path}")

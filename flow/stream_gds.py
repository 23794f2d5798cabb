# GDS stream-out
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
top_name = "ldpc_decoder"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
print(f"gds: reading {def_file}")

# Load the platform's layer map
# The technology file counts its LEF paths from the DEF's folder, which would lose the vias with only a
# warning, so every LEF is named by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256")]
)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: FAIL, the DEF has no cell {top_name}")

# Replace the abstracts with the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    cell_gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    print(f"gds: merging {cell_gds}")
    layout.read(cell_gds)

# Keep the design's own tree
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Check for empty and orphan cells
# The SRAM macros have no layout in the kit and stay empty boxes, which sign-off reads as black boxes.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        print(f"gds: FAIL, cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: FAIL, cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(1)

# Write
stream.write(gds_file)
print(f"gds: {gds_file} written with {stream.cells()} cells")

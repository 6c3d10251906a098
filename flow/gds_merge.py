# ==========================================================================
# gds_merge.py
# DEF to GDS with the cells' own layout, in KLayout
# ==========================================================================

import sys

import pya

# Variables given with -rd
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split(",")
gds_files = globals()["gds_files"].split(",")
layer_map = globals()["layer_map"]
out_file = globals()["out_file"]

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells come from LEF as outlines; their drawn layout replaces them
library = pya.Layout()
for gds_file in gds_files:
    library.read(gds_file)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# The SRAMs have no layout of their own and keep their LEF outline
unexpected = [name for name in missing if not name.startswith("fakeram")
              and not name.startswith("VIA") and "_VIA" not in name and not name.startswith("via")]
if unexpected:
    print(f"gds_merge: no layout for {' '.join(sorted(unexpected)[:10])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds_merge: {out_file}, {len(missing)} cells kept from LEF or DEF")

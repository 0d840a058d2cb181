# ============================================================================
# stream.py   GDS of the routed block from its DEF
# ============================================================================
#
# Run by klayout -zz -r, with -rd for def_file, lef_files, gds_files,
# block_gds_files, tech_file, top, allow_empty and out_file.

import re
import sys

import pya

# The kit's technology file gives the layer map. LEF paths in it would count
# from the DEF's folder, so the LEF files are set here by absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# The DEF reader makes each cell from its LEF. They are emptied and then
# filled from the kit's GDS, so that every cell keeps the kit's own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files.split():
    layout.read(gds_file)

# A hardened block's GDS, streamed by this script at its own level, replaces
# the block's emptied cell. It holds the same kit cells and vias by name, and
# those are taken over whole.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds_file in block_gds_files.split():
    layout.read(gds_file, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(top_cell)

# A macro without a GDS (the fakeram and fakeregfile memories) stays as an
# empty cell of its own name. Any other empty cell stops the stream.
errors = 0
allowed = re.compile(allow_empty)
for cell in streamed.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} is empty, as allowed")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors, nothing written")

# No time stamps, so that the same layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
streamed.write(out_file, save_options)
print(f"stream: wrote {out_file}")

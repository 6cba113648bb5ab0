# ==============================================================================
# def2gds.py : final DEF streamed to GDS with the kit's layouts
# ==============================================================================

# Run by flow/common/stream.tcl, which passes def_file, gds_file, lefs,
# layouts, map_file and empty with -rd.

import re
import pya

lef_files = lefs.split()
layout_files = layouts.split()

# ------------------------------------------------------------------------------
# Read the DEF with the kit's layouts in place of the LEF views
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map_file
config.macro_resolution_mode = 0
config.macro_layout_files = layout_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Every instantiated cell must have a layout
# ------------------------------------------------------------------------------

# A cell with no shapes and no children came from a LEF view alone. The SRAMs'
# own leaf cells named by the empty pattern are empty in the kit as well.
allowed = re.compile(empty) if empty else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for: " + ", ".join(sorted(missing)[:20]))

layout.write(gds_file)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, layout.cells()))

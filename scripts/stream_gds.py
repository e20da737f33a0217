import re
import sys

import pya

# DEF WITH THE PLATFORM'S LAYER MAP
# KLayout's -rd options set platform, top, def_file, out_file, lefs and gds.
# The LEF paths are given in full, because the technology file names its LEF
# relative to the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The cells read from LEF hold only pins and outlines. They are emptied and
# filled from the libraries' GDS, keeping the vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# A hardened block's GDS carries the standard cells again. Each library fills
# only the cells still empty, as ghost cells, and skips the ones an earlier
# library filled, which would otherwise get every shape twice.
skip_filled = pya.LoadLayoutOptions()
skip_filled.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for library in gds.split():
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and cell.is_empty():
            cell.ghost_cell = True
    layout.read(library, skip_filled)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

# CHECKS
# The platform ships no layout for the SRAM macros, so their cells stay empty
# and sign-off treats them as black boxes. Any other empty cell is a fault.
errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != top:
        if re.match(r"fakeram", cell.name):
            print(f"stream: {cell.name} has no layout in the platform and stays an empty cell")
        else:
            errors.append(f"{cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed in {top}")
for error in errors:
    print(f"stream: {error}")
if errors:
    sys.exit(1)

streamed.write(out_file)
print(f"stream: wrote {out_file} with {streamed.cells()} cells")

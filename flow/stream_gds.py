import re
import sys

import pya

# TECHNOLOGY
# The LEF list is given with absolute paths. A .lyt's own paths count from the DEF's folder, and a
# DEF read from elsewhere then loses its vias with a warning only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

# Placement blockages and regions have no layer in the kit's map. KLayout would give them a free
# layer number of its own, so they are left out.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: {def_file} has no cell {design}")

# Every cell that the DEF made from LEF is emptied and filled again from the kit's GDS. The vias
# that KLayout makes from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for file in gds_files.split():
    layout.read(file)

# TOP CELL ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in stream.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"stream_gds: error: {cell.name} has no layout in any GDS file")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"stream_gds: error: {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} errors, {out_file} not written")

stream.write(out_file)
print(f"stream_gds: wrote {out_file} with {stream.cells()} cells")

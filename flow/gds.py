import sys

import pya

# Run by klayout -zz -r with -rd for def_file, gds_file, top, lyt, map_file,
# lef_files and cell_gds (both lists separated by spaces).

# READ THE DEF
# LEF files are given with their full paths, since the technology's own list
# counts from the DEF's folder and a miss only warns.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# The LEF views of the cells are emptied and the kit's layouts read over them,
# by name. Vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

top_cell.write(gds_file)
print(f"wrote {gds_file}: {len(list(top_cell.each_child_cell()))} cells under {top}")

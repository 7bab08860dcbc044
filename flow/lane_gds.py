# GDS of the routed lane, merged with the kit's cell layouts
# Cells stay instances. The SRAMs have no layout in the kit and stay empty
# boxes, which sign-off takes as black boxes.

import re
import sys

import pya

EMPTY_ALLOWED = re.compile(r"^fakeram")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = technology.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, which would drop every
# via here with only a warning, so the LEFs are given in full.
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821

# Routed lane
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top_cell).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# Top tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_cell).copy_tree(layout.cell(top_cell))  # noqa: F821

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.search(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_cell and cell.parent_cells() == 0:  # noqa: F821
        print(f"error: orphan cell {cell.name}")
        errors += 1

merged.write(out_file)  # noqa: F821
print(f"wrote {out_file}, {merged.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)

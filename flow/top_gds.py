# GDS of the routed top, merged with the kit's cell layouts and the lane's GDS
# Cells stay instances. The SRAMs have no layout in the kit and stay empty
# boxes, which sign-off takes as black boxes.

import os
import re
import sys
import tempfile

import pya

EMPTY_ALLOWED = re.compile(r"^fakeram")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = technology.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, which would drop every
# via here with only a warning, so the LEFs are given in full. Only those are
# read: LEFs that happen to lie beside the DEF are not.
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

# Routed top, with every cell but the top and its vias emptied
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top_cell).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# The lane's GDS holds copies of the kit cells and vias of its own. Cells that
# the top already has are emptied there, so that their shapes are not added
# twice, but a via of the lane is renamed, since one of the top's of the same
# name need not have the same shapes.
lane = pya.Layout()
lane.read(lane_gds)  # noqa: F821
for cell in list(lane.each_cell()):
    if cell.name == lane_cell:  # noqa: F821
        continue
    existing = layout.cell(cell.name)
    if existing is None:
        continue
    if cell.name.startswith("VIA_"):
        lane.rename_cell(cell.cell_index(), f"{lane_cell}_{cell.name}")  # noqa: F821
    else:
        cell.clear()
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "lane.gds")
    lane.write(path)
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

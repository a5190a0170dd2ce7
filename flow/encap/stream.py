# Layout stream of the top: the routed DEF, the kit's cells and the hardened
# slice's own stream, run as klayout -zz -r with -rd settings
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)

# Cells of the DEF hold only their abstracts until their streams are read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

for path in cell_files.split():
    layout.read(path)

# The slice's stream carries its own copies of the kit's cells and vias. The
# copies already read are kept, so no shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files.split():
    layout.read(path, block_options)

# Only the top's own tree is written.
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design_name).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in out.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"[WARNING] cell {cell.name} stays empty")
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

out.write(out_file)
print(f"[INFO] wrote {out_file}: {sum(1 for _ in out.each_cell())} cells, {errors} errors")
if errors:
    sys.exit(1)

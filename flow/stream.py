import sys

import pya

# run as: klayout -zz -rd tech=... -rd in_def=... -rd lefs="..." -rd gds="..."
#   -rd top=NAME -rd black_boxes="..." -rd out=FILE -r flow/stream.py
# LEF paths in the technology file count from the DEF's folder, so they are
# all given here, absolute
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"the DEF has no cell {top}")

# cells come from their GDS, not from their LEF abstracts; vias made while
# reading the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    layout.read(file)

# keep the tree below the top alone, with its cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = set(black_boxes.split())
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in allowed:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} errors")

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")

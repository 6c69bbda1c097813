# GDS merge

import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the routed DEF with the kit's layer map
# The LEF files are given by full path, because the technology file counts
# its own from the DEF's folder and would drop the vias without an error.
# The variables come from klayout's -rd options.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")
print(f"gds: read {def_file}, {top_cell.child_instances()} instances in {top}")

# Empty every cell but the top and the vias, so that each takes its drawn
# layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
    print(f"gds: read {path}")

# Copy the design alone into a new layout, leaving the kit's unused cells out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Stop on a cell that has no drawn layout, except the macros that have none
# and stay as black boxes
allowed = re.compile(allow_empty) if allow_empty else None
black_boxes = []
missing = []
for cell in merged.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
for name in black_boxes:
    print(f"gds: {name} has no GDS and stays an empty black box")
if missing:
    fail(f"{len(missing)} cells have no GDS, such as {', '.join(missing[:5])}")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed in {top}, such as {', '.join(orphans[:5])}")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(out_file, save_options)
print(f"gds: wrote {out_file}, {merged.cells()} cells")

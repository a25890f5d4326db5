import fnmatch
import os
import sys

import pya

# inputs come as klayout -rd definitions
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
black_boxes = globals().get("black_boxes", "").split()
# black boxes whose cells are written empty, for the chip's merge to fill from the memory's own
# layout; the others keep the abstract's pins and outline
empty_cells = globals().get("empty_cells", "").split()

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1

top = pya.Layout()
top.read(def_file, options)
top_cell = top.top_cell()

# abstracts replaced by drawn layout
drawn = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = top.cell(cell.name)
        if target is None or cell.name == top_cell.name:
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

missing = []
for index in top_cell.each_child_cell():
    name = top.cell(index).name
    if name in drawn or name.startswith("VIA_"):
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes):
        continue
    missing.append(name)

emptied = []
for index in top_cell.each_child_cell():
    cell = top.cell(index)
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_cells):
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
            print("merge: %s has drawn layout and is not a black box" % cell.name)
            sys.exit(1)
        cell.clear()
        emptied.append(cell.name)

if missing:
    print("merge: no drawn layout for %s" % ", ".join(sorted(set(missing))[:20]))
    sys.exit(1)

top.write(out_file)
print("merge: wrote %s with %d drawn cells" % (out_file, len(drawn)))
if emptied:
    print("merge: black boxes written empty: %s" % ", ".join(sorted(emptied)))

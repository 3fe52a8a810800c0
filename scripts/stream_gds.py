# GDS of a routed level: the DEF's wires, vias and pins, with every cell, SRAM and
# partition taken from its own GDS
# usage: klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd gds_file=OUT
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd tech=LYT -rd empty_ok=REGEX

import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# Absolute paths, because relative ones would be taken from the DEF's folder and the
# vias of the technology LEF would be lost with only a warning
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have come with drawn shapes
allowed_empty = re.compile(empty_ok) if empty_ok else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty() or cell.child_cells() > 0:
        continue
    if not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print("stream: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# No timestamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: {gds_file}, top cell {top.name}, {layout.cells()} cells")

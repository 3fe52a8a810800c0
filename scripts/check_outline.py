# Every shape of a level's GDS and LEF inside its outline; exits 1 if one reaches past.
# usage: klayout -zz -r scripts/check_outline.py -rd level=LEVEL -rd gds=GDS -rd lef=LEF
# The outline is the LEF's SIZE (the LEF gives no ORIGIN, so it starts at 0, 0). The GDS
# is read with its hierarchy flattened per layer; the LEF's PIN and OBS rectangles are read
# as text. Extents per layer are printed, lowest first, so the south edge can be read off.

import re
import sys

import klayout.db as db

if not all(name in globals() for name in ("level", "gds", "lef")):
    print("outline: give level, gds and lef with -rd")
    sys.exit(1)
gds_path, lef_path = gds, lef
failures = 0

with open(lef_path) as stream:
    lef = stream.read()
macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M)
if not macro:
    print(f"outline: {lef_path} holds no MACRO")
    sys.exit(1)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
if not size or re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", macro.group(2), re.M):
    print(f"outline: {lef_path} gives no SIZE, or an ORIGIN other than 0 0")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
print(f"outline: {level} {width:.3f} x {height:.3f} um from the LEF")


def judge(source, name, box):
    global failures
    x0, y0, x1, y1 = box
    inside = x0 >= -1e-6 and y0 >= -1e-6 and x1 <= width + 1e-6 and y1 <= height + 1e-6
    failures += not inside
    print(f"outline: {source} {name:<12} x {x0:9.3f} to {x1:9.3f}, y {y0:9.3f} to {y1:9.3f} um, "
          f"{'inside' if inside else 'PAST THE OUTLINE'}")


# LEF: each rectangle of a pin port or of the obstructions, by layer
extents = {}
layer = None
for line in macro.group(2).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if layer is None or len(words) < 6:
            print(f"outline: can't read '{line.strip()}' in {lef_path}")
            sys.exit(1)
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        old = extents.get(layer, (x0, y0, x1, y1))
        extents[layer] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
    elif words[0] in ("POLYGON", "VIA"):
        print(f"outline: {words[0]} in {lef_path} is not read")
        sys.exit(1)
if not extents:
    print(f"outline: no rectangles in {lef_path}")
    sys.exit(1)
for name, box in sorted(extents.items(), key=lambda item: item[1][1]):
    judge("LEF", name, box)

# GDS: the level's cell with its whole hierarchy, per layer and datatype
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(level)
if top is None:
    print(f"outline: {gds_path} has no cell {level}")
    sys.exit(1)
dbu = layout.dbu
boxes = []
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    info = layout.get_info(index)
    boxes.append((f"{info.layer}/{info.datatype}", (box.left, box.bottom, box.right, box.top)))
if not boxes:
    print(f"outline: no shapes in {gds_path}")
    sys.exit(1)
for name, box in sorted(boxes, key=lambda item: item[1][1]):
    judge("GDS", name, box)

verdict = "passed" if failures == 0 else f"FAILED, {failures} layer(s) past the outline"
print(f"check_outline: {level} GDS and LEF {verdict}")
sys.exit(1 if failures else 0)

# Density fill of a streamed level, as shapes on the kit's filler datatype in its top cell
# usage: klayout -zz -r scripts/fill_gds.py -rd gds_in=GDS -rd gds_out=GDS -rd report=TXT
#   -rd fill="LAYER SPACING BOX_SPACING INSET W H STEP_X STEP_Y [W H STEP_X STEP_Y ...];..."
#   -rd clear="LAYER Y HEIGHT PITCH;..."

import sys

import klayout.db as db

FILLER = 22
NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
           "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
TRANS = 26
NO_METAL_FILL = 160

# The kit's density rules: range over the die, and range in any 800 um window stepped by
# 400 um, for drawn and fill shapes less slits
WINDOW = 800.0
LIMITS = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ((0.15, 1.0), None),
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),
    "TopMetal2": ((0.25, 0.70), None),
}

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(float(value) / dbu))


def layer_indexes(number, datatypes=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


def shapes_of(number, datatypes=None, skip_cells=()):
    region = db.Region()
    for index in layer_indexes(number, datatypes):
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(list(skip_cells))
        region.insert(shapes)
    return region


def occupies(cell, number):
    return any(not cell.begin_shapes_rec(index).at_end() for index in layer_indexes(number))


# Placed cells: macros (SRAMs, partitions) and row cells; the router's vias are cells too
macros = {}
cell_boxes = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    box = instance.bbox()
    cell_boxes.insert(box)
    if box.width() * box.height() * dbu * dbu > 1000.0:
        macros.setdefault(instance.cell.cell_index(), []).append(box)
cell_boxes.merge()


# Bands left clear for the level above, as horizontal stripes across the die
bands = {}
for entry in clear.split(";"):
    words = entry.split()
    if not words:
        continue
    if len(words) != 4 or words[0] not in NUMBERS:
        print(f"fill: can't read the clear band '{entry}'")
        sys.exit(1)
    start, height, pitch = (um(word) for word in words[1:])
    region = bands.setdefault(NUMBERS[words[0]], db.Region())
    for y in range(die.bottom + start, die.top, pitch):
        region.insert(db.Box(die.left, y, die.right, min(y + height, die.top)))


def metal_keep_out(number, spacing):
    # The layer's shapes in the top cell, the row cells and the vias, grown by the spacing.
    # A macro with shapes of its own on the layer is kept out whole, because its layout
    # carries its own density (the SRAMs below Metal5, the partitions below TopMetal2).
    region = shapes_of(number, skip_cells=macros)
    for cell_index, boxes in macros.items():
        if occupies(layout.cell(cell_index), number):
            region.insert(boxes)
    region = region.merged().sized(um(spacing))
    region += shapes_of(TRANS).sized(um(1.0 if number < 126 else 4.9))
    region += shapes_of(NO_METAL_FILL) + shapes_of(number, [23, 24])
    region += bands.get(number, db.Region())
    return region.merged()


def activ_keep_out(spacing):
    # Activ fill goes beside the cells, never over one: the spacing from a cell's outline
    # covers the rules towards Activ, GatPoly, contacts and n-well in it
    region = cell_boxes.sized(um(spacing))
    region += shapes_of(TRANS).sized(um(1.0)) + shapes_of(NUMBERS["Activ"], [23])
    return region.merged()


def fill_layer(region, number, box_spacing, boxes):
    # Boxes go into a scratch cell, which is flattened into shapes of the top cell. Each
    # free polygon gets its own origin, so that boxes fit the gaps between wires.
    target = layout.layer(number, FILLER)
    scratch = layout.create_cell("FILL_SCRATCH")
    remaining = region
    for width, height, step_x, step_y in boxes:
        tile = layout.create_cell("FILL_TILE")
        box = db.Box(0, 0, um(width), um(height))
        tile.shapes(target).insert(box)
        parts = db.Region()
        untouched = db.Region()
        scratch.fill_region(remaining, tile.cell_index(), box, db.Vector(um(step_x), 0),
                            db.Vector(0, um(step_y)), None, parts,
                            db.Vector(um(box_spacing), um(box_spacing)), untouched)
        remaining = (parts + untouched).merged()
        scratch.flatten(True)

    # Boxes of neighbouring polygons, each with its own origin, can meet closer than the
    # spacing at a corner; both boxes of such a pair are dropped
    boxes = db.Region(scratch.shapes(target))
    close = boxes.space_check(um(box_spacing), False, db.Metrics.Euclidian)
    if not close.is_empty():
        boxes.merged_semantics = False
        dropped = {polygon.bbox() for polygon in boxes.interacting(close.polygons(1)).each()}
        for shape in list(scratch.shapes(target).each()):
            if shape.box in dropped:
                scratch.shapes(target).erase(shape)
    count = scratch.shapes(target).size()
    grid = um(0.005)
    for shape in scratch.shapes(target).each():
        box = shape.box
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            print(f"fill: box {box} of layer {number} is off the 5 nm grid")
            sys.exit(1)
    top.shapes(target).insert(scratch.shapes(target))
    scratch.delete()
    return count


def windows():
    size, step = um(WINDOW), um(WINDOW / 2)
    xs = list(range(die.left, max(die.right - size, die.left) + 1, step))
    ys = list(range(die.bottom, max(die.top - size, die.bottom) + 1, step))
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    for x in xs:
        for y in ys:
            yield db.Box(x, y, min(x + size, die.right), min(y + size, die.top))


# Densities are taken hierarchically, since the whole level, partitions included, counts
store = db.DeepShapeStore()
store.threads = 4


def densities(in_windows):
    figures = {}
    for name in LIMITS:
        number = NUMBERS[name]
        region = db.Region()
        for index in layer_indexes(number, [0, FILLER]):
            region += db.Region(top.begin_shapes_rec(index), store)
        for index in layer_indexes(number, [24]):
            region -= db.Region(top.begin_shapes_rec(index), store)
        ratios = [0.0]
        if in_windows and LIMITS[name][1]:
            ratios = [region.area(window) / window.area() for window in windows()]
        figures[name] = (region.area() / die.area(), min(ratios), max(ratios))
    return figures


# The fill of a macro must keep its spacing to this level's own shapes, which the macro's
# abstract does not show where its fill leaves bands clear for them
for name, number in NUMBERS.items():
    spacing = um(3.05 if number >= 126 else 0.42)
    own = shapes_of(number, [0, 2], skip_cells=macros)
    for instance in top.each_inst():
        if instance.cell.cell_index() not in macros:
            continue
        macro_fill = db.Region()
        for index in layer_indexes(number, [FILLER]):
            macro_fill.insert(instance.cell.begin_shapes_rec(index))
        if macro_fill.is_empty():
            continue
        close = own.interacting(macro_fill.transformed(instance.cplx_trans).sized(spacing - 1))
        if not close.is_empty():
            print(f"fill: {close.count()} {name} shapes of {top.name} lie within {spacing * dbu:.2f} um "
                  f"of the fill of {instance.cell.name} at {instance.bbox()}")
            sys.exit(1)

before = densities(False)
counts = {}
for entry in fill.split(";"):
    words = entry.split()
    if not words:
        continue
    name, spacing, box_spacing, inset = words[0], *map(float, words[1:4])
    boxes = [tuple(map(float, words[index:index + 4])) for index in range(4, len(words), 4)]
    if name not in NUMBERS or not boxes or (len(words) - 4) % 4:
        print(f"fill: can't read the entry '{entry}'")
        sys.exit(1)
    keep_out = activ_keep_out(spacing) if name == "Activ" else metal_keep_out(NUMBERS[name], spacing)
    area = db.Region(die).sized(-um(inset)) - keep_out
    counts[name] = fill_layer(area, NUMBERS[name], box_spacing, boxes)
after = densities(True)

failed = 0
with open(report, "w") as out:
    out.write(f"{'layer':<10} {'boxes':>8} {'before':>8} {'after':>8}  {'windows after':>17}  range\n")
    for name, ((low, high), local) in LIMITS.items():
        density, window_low, window_high = after[name]
        bad = not low <= density <= high
        line = f"{name:<10} {counts.get(name, 0):>8} {100 * before[name][0]:7.2f}% {100 * density:7.2f}%  "
        line += f"{100 * window_low:7.2f} {100 * window_high:7.2f}%  " if local else f"{'':17}  "
        line += f"{100 * low:.0f} to {100 * high:.0f}%"
        if local:
            bad = bad or window_low < local[0] or window_high > local[1]
            line += f", windows {100 * local[0]:.0f} to {100 * local[1]:.0f}%"
        failed += bad
        out.write(line + ("  FAIL" if bad else "") + "\n")
print(open(report).read(), end="")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"fill: {gds_out}, {failed} layers outside the density rules")
sys.exit(1 if failed else 0)

# Layout picture of a level from its DEF and LEF views, drawn by KLayout
# usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG -rd lefs="LEF ..."
#   -rd width=PIXELS [-rd view=cells|routed] [-rd window="X1 Y1 X2 Y2"] [-rd highlight=NET_REGEX]
#   [-rd mark=INSTANCE_REGEX]

import re

import klayout.db as db
import klayout.lay as lay

routed = globals().get("view", "cells") == "routed"
mark = globals().get("mark")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
# Signal wires, the supply grid and vias on layers of their own, with each wire's net
# kept; the pins of cells and SRAMs are left out
if routed:
    lefdef.special_routing_suffix = ".GRID"
    lefdef.special_routing_datatype = 10
    lefdef.via_geometry_suffix = ".VIA"
    lefdef.via_geometry_datatype = 20
    lefdef.net_property_name = "net"
    lefdef.produce_lef_pins = False
if mark:
    lefdef.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
top = db.Layout(True)
top.read(layout, options)
view.show_layout(top, False)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
cellview = view.active_cellview()

# Cells whose pins are supplies alone (fill) are drawn paler in a marked picture of cells,
# so that the logic stands out
if mark and not routed:
    filler = top.layer(db.LayerInfo("FILLER"))
    outline_index = top.find_layer(db.LayerInfo("OUTLINE"))
    for cell in top.each_cell():
        if cell.cell_index() == cellview.cell.cell_index():
            continue
        pins = set()
        for index in top.layer_indexes():
            pins.update(text.text_string for text in cell.shapes(index).each(db.Shapes.STexts))
        if pins <= {"VDD", "VSS"}:
            cell.shapes(filler).insert(cell.shapes(outline_index))
            cell.shapes(outline_index).clear()

# Cell names and pin labels would cover the picture
for cell in top.each_cell():
    for index in top.layer_indexes():
        shapes = cell.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)

# The die outline is drawn as a frame only
outline = top.find_layer(db.LayerInfo("OUTLINE"))
die = top.layer(db.LayerInfo("DIE"))
cellview.cell.shapes(die).insert(cellview.cell.shapes(outline))
cellview.cell.shapes(outline).clear()

# Macro outlines on a layer of their own, so that they stand apart from the cells
macro = top.layer(db.LayerInfo("MACRO"))
for cell in top.each_cell():
    if cell.cell_index() != cellview.cell.cell_index() and cell.bbox().width() * top.dbu > 100:
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

# Wires of the highlighted nets (the clock spine, say) go on a layer drawn over the rest
if globals().get("highlight"):
    pattern = re.compile(highlight)
    marked = top.layer(db.LayerInfo("HIGHLIGHT"))
    for index in list(top.layer_indexes()):
        name = top.get_info(index).name
        if not routed or index == marked or not re.fullmatch(r"(Metal\d|TopMetal\d)", name):
            continue
        shapes = cellview.cell.shapes(index)
        for shape in shapes.each():
            properties = dict(top.properties(shape.prop_id)) if shape.prop_id else {}
            if pattern.fullmatch(str(properties.get("net", ""))):
                cellview.cell.shapes(marked).insert(shape)

# Marked instances (spare cells, say) filled over the rest, and a frame round each group
# of them. A group is the instances whose names differ only after their last underscore.
if mark:
    pattern = re.compile(mark)
    groups = {}
    for instance in cellview.cell.each_inst():
        name = str(instance.property("name") or "")
        if pattern.search(name):
            groups.setdefault(name.rsplit("_", 1)[0], db.Region()).insert(instance.bbox())
    if not groups:
        raise RuntimeError(f"layout_picture: no instance matches {mark}")
    margin = int(max(cellview.cell.bbox().width(), cellview.cell.bbox().height()) * 0.006)
    fills = cellview.cell.shapes(top.layer(db.LayerInfo("MARK")))
    frames = cellview.cell.shapes(top.layer(db.LayerInfo("MARK_FRAME")))
    for region in groups.values():
        fills.insert(region)
        frames.insert(region.bbox().enlarged(margin, margin))

view.max_hier()
view.add_missing_layers()

# name: fill, frame, dither pattern (0 solid, 1 hollow, 2 dotted, 5 hatched, 9 sparse)
if routed:
    styles = {
        "DIE": (0x000000, 0x000000, 1),
        "MACRO": (0xd0d6dc, 0x505a64, 0),
        "OUTLINE": (0xe4e8ec, 0xe4e8ec, 0),
        "Metal2": (0x3060d0, 0x3060d0, 0),
        "Metal3": (0x20a040, 0x20a040, 0),
        "Metal4": (0xd07020, 0xd07020, 0),
        "Metal5": (0xc02080, 0xc02080, 0),
        "TopMetal1": (0x7030a0, 0x7030a0, 0),
        "Metal5.GRID": (0xe09090, 0xb04040, 0),
        "TopMetal1.GRID": (0xf0d070, 0xd0a000, 1),
        "TopMetal2.GRID": (0xb0e0e0, 0x008080, 1),
        "PIN": (0x00c000, 0x006000, 0),
        "HIGHLIGHT": (0xff0000, 0xff0000, 0),
        "MARK": (0xff00ff, 0xff00ff, 0),
        "MARK_FRAME": (0xff00ff, 0xff00ff, 1),
    }
else:
    styles = {
        "DIE": (0x000000, 0x000000, 1),
        "MACRO": (0x5a6a7a, 0x2a3a4a, 0),
        "OUTLINE": (0x8fb4e8, 0x6f94c8, 0),
        "PLACEMENT_BLK": (0xf0a030, 0xd08010, 5),
        "Metal5": (0xd04040, 0xd04040, 0),
        "TopMetal1": (0xf0c070, 0xf0c070, 2),
        "PIN": (0x20a040, 0x20a040, 0),
    }
# A marked picture of cells shows the cells, the macros and the marks alone
if mark and not routed:
    styles = {
        "DIE": (0x000000, 0x000000, 1),
        "MACRO": (0x5a6a7a, 0x2a3a4a, 0),
        "FILLER": (0xdde6f2, 0xdde6f2, 0),
        "OUTLINE": (0x6f94c8, 0x4f74a8, 0),
        "PLACEMENT_BLK": (0xf0a030, 0xd08010, 5),
        "MARK": (0xff00ff, 0xff00ff, 0),
        "MARK_FRAME": (0xff00ff, 0xff00ff, 1),
    }
# Drawing order, last on top
order = ["FILLER", "OUTLINE", "MACRO", "PLACEMENT_BLK", "Metal5.GRID", "TopMetal1.GRID", "Metal2", "Metal3",
         "Metal4", "Metal5", "TopMetal1", "TopMetal2.GRID", "PIN", "HIGHLIGHT", "MARK", "MARK_FRAME",
         "DIE"]
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    source = node.source.split("@")[0].strip()
    name = source.split(" ")[0]
    signal_pin = name.endswith(".PIN") and not name.startswith("Top")
    style = styles.get("PIN" if signal_pin else name)
    node.visible = style is not None
    if style:
        node.fill_color, node.frame_color, node.dither_pattern = style
        if routed and (name == "HIGHLIGHT" or style == styles["PIN"]):
            node.width = 3
        if name == "MARK_FRAME":
            node.width = 4
    view.set_layer_properties(layers, node)
    layers.next()

# Sort the layer list so that the later entries of the order are drawn over the earlier
def rank(node):
    name = node.source.split("@")[0].strip().split(" ")[0]
    if name.endswith(".PIN") and not name.startswith("Top"):
        name = "PIN"
    return order.index(name) if name in order else -1


if routed or mark:
    nodes = []
    layers = view.begin_layers()
    while not layers.at_end():
        nodes.append(layers.current().dup())
        layers.next()
    view.clear_layers()
    for node in sorted(nodes, key=rank):
        view.insert_layer(view.end_layers(), node)

box = cellview.cell.dbbox()
if globals().get("window"):
    x1, y1, x2, y2 = (float(value) for value in window.split())
    box = db.DBox(x1, y1, x2, y2)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
pixels = int(width)
view.save_image(picture, pixels, int(pixels * box.height() / box.width()) + 10)

# Layout picture of a level from its DEF and LEF views, drawn by KLayout
# usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG -rd lefs="LEF ..."
#   -rd width=PIXELS [-rd view=cells|routed] [-rd window="X1 Y1 X2 Y2"] [-rd highlight=NET_REGEX]

import re

import klayout.db as db
import klayout.lay as lay

routed = globals().get("view", "cells") == "routed"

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

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
top = db.Layout(True)
top.read(layout, options)
view.show_layout(top, False)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
cellview = view.active_cellview()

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
# Drawing order, last on top
order = ["OUTLINE", "MACRO", "PLACEMENT_BLK", "Metal5.GRID", "TopMetal1.GRID", "Metal2", "Metal3",
         "Metal4", "Metal5", "TopMetal1", "TopMetal2.GRID", "PIN", "HIGHLIGHT", "DIE"]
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
    view.set_layer_properties(layers, node)
    layers.next()

# Sort the layer list so that the later entries of the order are drawn over the earlier
def rank(node):
    name = node.source.split("@")[0].strip().split(" ")[0]
    if name.endswith(".PIN") and not name.startswith("Top"):
        name = "PIN"
    return order.index(name) if name in order else -1


if routed:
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

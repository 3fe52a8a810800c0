# Layout picture of a placed level from its DEF and LEF views, drawn by KLayout
# usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG -rd lefs="LEF ..." -rd width=PIXELS

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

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

view.max_hier()
view.add_missing_layers()

# name, fill, frame, dither pattern (0 solid, 1 hollow, 2 dotted, 5 hatched)
styles = {
    "DIE": (0x000000, 0x000000, 1),
    "MACRO": (0x5a6a7a, 0x2a3a4a, 0),
    "OUTLINE": (0x8fb4e8, 0x6f94c8, 0),
    "PLACEMENT_BLK": (0xf0a030, 0xd08010, 5),
    "Metal5": (0xd04040, 0xd04040, 0),
    "TopMetal1": (0xf0c070, 0xf0c070, 2),
    "PIN": (0x20a040, 0x20a040, 0),
}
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
    view.set_layer_properties(layers, node)
    layers.next()

box = cellview.cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
pixels = int(width)
view.save_image(picture, pixels, int(pixels * box.height() / box.width()) + 10)

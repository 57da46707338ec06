"""Layout picture of a DEF, drawn by KLayout with the kit's LEFs and, for the top, the tile's abstract."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
with open(definition) as header:
    design = re.search(r"^DESIGN (\S+) ;", header.read(4096), re.M).group(1)

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")
]
config.read_lef_with_def = False

# Top level: macros from their LEFs, signal wiring apart from the supply
# The cell LEFs name a FOREIGN cell, which KLayout leaves empty unless it is told
# to take the LEF geometry. Vias and fill add nothing at this scale.
if design == "qra_top":
    tile_lef = os.path.abspath(os.path.join(os.environ.get("TILE_VIEWS", "build/qra_tile"), "qra_tile.lef"))
    config.lef_files += [os.path.join(kit, "fakeregfile_128x64.lef"), tile_lef]
    config.macro_resolution_mode = 1
    config.produce_via_geometry = False
    config.produce_fills = False
    config.special_routing_datatype = 10
    config.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("drawing-workers", "2")
index = view.load_layout(definition, options, True)
layout = view.cellview(index).layout()
top = layout.cell(design)
view.cellview(index).cell = top
die = top.bbox().to_dtype(layout.dbu)


def show(source, fill, frame, width=1):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def label(text, x, y, size=12, vertical=False):
    glyphs = db.TextGenerator.default_generator().text(text, layout.dbu, size)
    if vertical:
        glyphs.transform(db.Trans(1, False, 0, 0))
    centre = glyphs.bbox().center()
    glyphs.move(round(x / layout.dbu) - centre.x, round(y / layout.dbu) - centre.y)
    top.shapes(labels).insert(glyphs)


if design == "qra_top":
    tiles = layout.layer(db.LayerInfo(1000, 0, "tiles"))
    banks = layout.layer(db.LayerInfo(1001, 0, "banks"))
    labels = layout.layer(db.LayerInfo(1002, 0, "labels"))

    # Tile and bank outlines, each tile named by its index
    for instance in top.each_inst():
        master = instance.cell.name
        box = instance.dbbox()
        if master == "qra_tile" and box.empty():
            sys.exit(f"picture: qra_tile has no geometry, read from {tile_lef}")
        if master == "qra_tile":
            top.shapes(tiles).insert(box)
            number = re.search(r"\[(\d+)\]", str(instance.property("name"))).group(1)
            label(f"tile {number}", box.center().x, box.center().y, 15)
        elif master == "fakeregfile_128x64":
            top.shapes(banks).insert(box)

    # Strips and key
    bank_bottom = min(shape.dbox.bottom for shape in top.shapes(banks).each())
    tile_west = min(shape.dbox.left for shape in top.shapes(tiles).each())
    label("bank strip, two R banks under each tile column", die.center().x, bank_bottom / 2)
    label("west strip", tile_west / 2, die.center().y, vertical=True)
    label("tiles in blue, R banks in orange, top-level signal wiring in grey", die.center().x, die.bottom - 12)

    # Signal wiring drawn first, so that the tiles and banks cover it
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if re.fullmatch(r"M[1-7]", info.name) and info.datatype == 0:
            show(f"{info.layer}/0", 0xffc8c8c8, 0xffc8c8c8)
    show("1000/0", 0xffb7d3ee, 0xff1f4e79, width=2)
    show("1001/0", 0xfff0a04b, 0xff7a3e06)
    show("1002/0", 0xff000000, 0xff000000)
    view.max_hier_levels = 1
    view.set_config("inst-visible", "false")
    frame = db.DBox(die.left - 6, die.bottom - 24, die.right + 6, die.top + 6)
else:
    # Tile: the outline, the straps and the pins, without the rails and cell metal
    shown = {"OUTLINE", "M5", "M6", "M4.PIN", "M5.PIN", "M6.PIN"}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split()[0] in shown
        layer.next()
    view.max_hier()
    frame = die.enlarged(2, 2)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = round(800 * frame.height() / frame.width())
view.save_image_with_options(picture, 800, height, 0, 2, 0, frame, False)

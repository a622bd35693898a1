# Layout picture

import pya

source_path = globals().get("source")
picture_path = globals().get("png")
lef_paths = globals().get("lefs", "")
width = int(globals().get("width", "1200"))
if not source_path or not picture_path:
    raise SystemExit("layout_picture: give -rd source=LAYOUT -rd png=PICTURE [-rd lefs=A,B,C] [-rd width=PIXELS]")

# Read the layout
print(f"layout_picture: reading {source_path}")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [path for path in lef_paths.split(",") if path]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(source_path, options)
top = source.top_cell()
outline_index = source.find_layer(pya.LayerInfo("OUTLINE"))

# Redraw it as outlines
# Drawing every cell with its own shapes turns 60,000 cells into a black
# sheet at this size, so each instance becomes its outline box on a layer of
# its kind. Vias have no outline and drop out.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0, "die")
cell_layer = picture.layer(2, 0, "cells")
macro_layer = picture.layer(3, 0, "macros")
supply_layer = picture.layer(4, 0, "supply")
pin_layer = picture.layer(5, 0, "pins")

macro_height = 50.0 / source.dbu
cells = 0
macros = 0
for instance in top.each_inst():
    box = instance.cell.bbox_per_layer(outline_index)
    if box.empty():
        continue
    box = box.transformed(instance.trans)
    if box.height() > macro_height:
        canvas.shapes(macro_layer).insert(box)
        macros += 1
    else:
        canvas.shapes(cell_layer).insert(box)
        cells += 1

for index in source.layer_indexes():
    name = source.get_info(index).name
    if name == "met5":
        target = supply_layer
    elif name.endswith(".PIN"):
        target = pin_layer
    else:
        continue
    for shape in top.shapes(index).each():
        canvas.shapes(target).insert(shape.bbox())

outline = top.bbox()
canvas.shapes(die_layer).insert(pya.Box(outline))
print(f"layout_picture: {cells} cells, {macros} macros")

# Render
styles = (
    (die_layer, 0x000000, 0xffffff, 1, False),
    (supply_layer, 0xe3b96a, 0xe3b96a, 1, True),
    (cell_layer, 0x7f8c99, 0x7f8c99, 0, True),
    (macro_layer, 0x1f4e79, 0x9dc3e6, 0, True),
    (pin_layer, 0xc0504d, 0xc0504d, 0, False),
)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, frame, fill, pattern, transparent in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = outline.to_dtype(picture.dbu)
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(picture_path, width, height)
print(f"layout_picture: wrote {picture_path} ({width} x {height})")

# Layout picture

import pya

source_path = globals().get("source")
picture_path = globals().get("png")
lef_paths = globals().get("lefs", "")
width = int(globals().get("width", "1200"))
if not source_path or not picture_path:
    raise SystemExit("layout_picture: give -rd source=LAYOUT -rd png=PICTURE [-rd lefs=A,B,C]")

print(f"layout_picture: reading {source_path}")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [path for path in lef_paths.split(",") if path]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(source_path, options)
top = layout.top_cell()
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))

# Choose the layers and colours
# Cell outlines show placement density, met4 and met5 show the power grid and
# the reserved-track obstructions, and labels stay hidden.
styles = {
    "OUTLINE": (0x5a6b7d, 0x000000, 1),
    "met5.NET": (0xd9a441, 0xd9a441, 9),
    "met5.SPNET": (0xd9a441, 0xd9a441, 9),
    "met4.NET": (0x4f9d69, 0x4f9d69, 9),
    "met4.SPNET": (0x4f9d69, 0x4f9d69, 9),
    "met4.BLK": (0xc0504d, 0xc0504d, 9),
    "met4.PIN": (0x1f4e79, 0x1f4e79, 0),
    "met3.PIN": (0x1f4e79, 0x1f4e79, 0),
    "met2.PIN": (0x1f4e79, 0x1f4e79, 0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source_path, options, True)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = properties.source_name if info is None else info.name
    style = styles.get(name)
    properties.visible = style is not None
    if style is not None:
        frame, fill, pattern = style
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.transparent = True
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(picture_path, width, height)
print(f"layout_picture: wrote {picture_path} ({width} x {height})")

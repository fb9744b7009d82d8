# ------------------------------------------------------------------
# gds_picture.py
# Picture of the routed rlm layout
# ------------------------------------------------------------------
# $PYTHON_EXE flow/gds_picture.py GDS PNG

import sys

import klayout.lay as lay

LAYERS = [
    ("Metal2", 10, 0, 0xe06060),
    ("Metal3", 30, 0, 0x40a040),
    ("Metal4", 50, 0, 0x4060d0),
    ("Metal5", 67, 0, 0xc0a020),
    ("TopMetal1", 126, 0, 0x909090),
]

view = lay.LayoutView()
index = view.load_layout(sys.argv[1], False)
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 2 if name != "TopMetal1" else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(sys.argv[2], 900, 723)

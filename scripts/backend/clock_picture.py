# Picture of the clk_core distribution from clock_picture_dump.py's file: trunk, branches and taps over the
# macros, with the region trees below the taps drawn thin
import json
import sys

import klayout.db as kdb
import klayout.lay as klay

picture = json.load(open(sys.argv[1]))
layout = kdb.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
styles = {
    "die": (1, 0x404040, 0.0),
    "macros": (2, 0x707070, 0.0),
    "tree": (3, 0x3a7bd5, 0.25),
    "gate": (3, 0x3a7bd5, 0.25),
    "delay": (4, 0xe0a000, 0.8),
    "tap": (5, 0x30b030, 0.8),
    "sram": (6, 0xd040d0, 0.8),
    "branch": (7, 0xff8000, 1.2),
    "trunk_column": (8, 0xff3030, 1.6),
    "trunk": (9, 0xff0000, 2.4),
}
layers = {name: layout.layer(number, 0) for name, (number, color, width) in styles.items()}


def point(x, y):
    return kdb.Point(round(x / layout.dbu), round(y / layout.dbu))


x1, y1, x2, y2 = picture["die"]
top.shapes(layers["die"]).insert(kdb.Path([point(x1, y1), point(x2, y1), point(x2, y2), point(x1, y2),
                                           point(x1, y1)], round(1.0 / layout.dbu)))
for x1, y1, x2, y2 in picture["macros"]:
    top.shapes(layers["macros"]).insert(kdb.Box(point(x1, y1), point(x2, y2)))
for net in picture["nets"]:
    x, y, kind = net["driver"]
    width = round(styles[kind][2] / layout.dbu)
    for load_x, load_y in net["loads"]:
        top.shapes(layers[kind]).insert(kdb.Path([point(x, y), point(load_x, y), point(load_x, load_y)], width))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
for name, (number, color, width) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "macros" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), int(int(sys.argv[3]) / 3))
print(f"picture written to {sys.argv[2]}")

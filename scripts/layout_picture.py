"""Draws the routed layout from its GDS, with the kit's layer colours, as a PNG."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--layers", default="M3,M4,M5,M6,M7",
                    help="layers drawn; the rest, fill and the cells' own shapes are hidden")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
shown = set(arguments.layers.split(","))
colours = {"M2": 0x3060ff, "M3": 0x20c040, "M4": 0x4080ff, "M5": 0xff4040, "M6": 0xe0c020, "M7": 0x40e0e0}
for node in view.each_layer():
    words = node.name.split()
    node.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    if node.visible:
        node.fill_color = colours.get(words[3], 0xffffff)
        node.frame_color = node.fill_color
        node.dither_pattern = 0
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)

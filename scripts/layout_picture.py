"""Draws the floorplan of a database as a small PNG, with the units, the macros and the port bands."""
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

database_path, image_path = sys.argv[1:3]

# units, in legend order
front_units = [
    ("u_desc_port", r"u_front\.u_desc_port\.", 0xd62728),
    ("u_gen_a/b", r"u_front\.u_gen_[ab]\.", 0xff7f0e),
    ("g_queue[0:15]", r"u_front\.g_queue", 0xe8b820),
    ("u_scheduler", r"u_front\.u_(scheduler|order)\.", 0x8c564b),
    ("u_req_port", r"u_front\.u_req_port\.", 0xe377c2),
]
back_units = [
    ("u_return", r"u_back\.u_return\.", 0x1f77b4),
    ("u_slots", r"u_back\.u_slots\.", 0x17becf),
    ("u_read", r"u_back\.u_read\.", 0x2ca02c),
    ("u_buffer", r"u_back\.u_buffer\.", 0x9467bd),
]
other_units = [
    ("u_ring", r"u_ring\.", 0x6b6ecf),
    ("u_config", r"u_config\.", 0x393b79),
]
units = front_units + back_units + other_units
unit_patterns = [(name, re.compile(pattern)) for name, pattern, _ in units]
neutral_colour = 0xa8a8a8
neutral_pattern = re.compile(r"clkbuf|delaybuf|core_clock_root|hold|place|input|output|wire|slew_buffer|load_slew|"
                             r"scan_(in|out)_\d+_buffer|scan_mode_input|u_(core|ring)_(reset|clock_mux)\.")
port_colours = {
    "desc": 0xd62728, "req": 0xe377c2, "rd": 0x1f77b4, "tile": 0x2ca02c,
    "ring": 0x6b6ecf, "scan": 0x707070, "rst": 0xa00000, "clk": 0x000000,
}
macro_fill, macro_frame, pin_edge_colour, read_pin_colour = 0xdfe3ea, 0x4a5568, 0x1a202c, 0xd00000


def unit_of(name):
    for unit, pattern in unit_patterns:
        if pattern.match(name):
            return unit
    if re.match(r"u_(front|back)\.u_", name):
        sys.exit(f"{name} belongs to no unit of the legend")
    return None


# database
if not os.path.isfile(database_path):
    sys.exit(f"no database {database_path}")
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None or database.getChip() is None:
    sys.exit(f"cannot read {database_path}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not cells or not macros:
    sys.exit(f"{database_path} holds {len(cells)} placed cells and {len(macros)} macros")

# unit of each cell
# synthesis keeps the hierarchy only in register and wire names, so a gate takes the unit of the
# net it drives and otherwise the most common unit among the cells it shares nets with
label = {}
for inst in cells:
    unit = unit_of(inst.getName())
    if unit is None:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                unit = unit_of(iterm.getNet().getName())
                if unit:
                    break
    if unit:
        label[inst.getName()] = unit
for inst in macros:
    label[inst.getName()] = unit_of(inst.getName())

neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getITermCount() > 24:
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    for name in names:
        neighbours[name].extend(other for other in names if other != name)

unlabelled = [inst.getName() for inst in cells if inst.getName() not in label]
for _ in range(50):
    found = {}
    for name in unlabelled:
        votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    unlabelled = [name for name in unlabelled if name not in found]

# canvas
# coordinates stay in database units, `scale` of them to a pixel, and texts use the viewer's
# bitmap font, whose characters are 8 pixels wide at font size 0
width_px, left_px, right_px, top_px = 1200, 64, 12, 30
scale = die.dx() / (width_px - left_px - right_px)
character = 8 * scale
layout = kdb.Layout()
layout.dbu = 1 / micron
top = layout.create_cell("tge")
layers = {}


def layer(colour, frame=None, order=0):
    key = (colour, frame, order)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def box(shape_layer, x0, y0, x1, y1):
    top.shapes(shape_layer).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))


# put each text on a layer coloured like the ground under it, because the viewer marks a text's
# origin with a dot in its layer's colour. the letters take the text colour of the view.
def text(string, x, y, halign=kdb.Text.HAlignLeft, ground=0xffffff):
    note = kdb.Text(string, int(x), int(y))
    note.halign, note.valign = halign, kdb.Text.VAlignCenter
    top.shapes(layer(ground, order=9)).insert(note)
    return len(string) * character


# die and cells
box(layer(0xf4f4f4, 0x606060, order=0), die.xMin(), die.yMin(), die.xMax(), die.yMax())
# grow cells by half a pixel so that abutting rows close up without gaps
bleed = scale / 2
colours = {name: colour for name, _, colour in units}
for inst in cells:
    bounds = inst.getBBox()
    name = inst.getName()
    if neutral_pattern.match(name) or name not in label:
        colour = neutral_colour
    else:
        colour = colours[label[name]]
    box(layer(colour, order=1), bounds.xMin() - bleed, bounds.yMin() - bleed, bounds.xMax() + bleed, bounds.yMax() + bleed)

# macros and their pin edges
edge_depth = 0.8 * micron
for inst in macros:
    bounds = inst.getBBox()
    box(layer(macro_fill, macro_frame, order=2), bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        colour = read_pin_colour if iterm.getMTerm().getName().startswith("rdata_out") else pin_edge_colour
        if pin.xMin() == bounds.xMin():
            box(layer(colour, order=3), bounds.xMin(), pin.yMin(), bounds.xMin() + edge_depth, pin.yMax())
        elif pin.xMax() == bounds.xMax():
            box(layer(colour, order=3), bounds.xMax() - edge_depth, pin.yMin(), bounds.xMax(), pin.yMax())
        elif pin.yMin() == bounds.yMin():
            box(layer(colour, order=3), pin.xMin(), bounds.yMin(), pin.xMax(), bounds.yMin() + edge_depth)
        else:
            box(layer(colour, order=3), pin.xMin(), bounds.yMax() - edge_depth, pin.xMax(), bounds.yMax())
    bank = re.search(r"g_bank\\?\[(\d+)", inst.getName())
    text(bank.group(1) if bank else "?", (bounds.xMin() + bounds.xMax()) / 2, (bounds.yMin() + bounds.yMax()) / 2,
         kdb.Text.HAlignCenter, macro_fill)

# ports
mark = 8 * scale
bands = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    prefix = bterm.getName().split("_")[0]
    if prefix not in port_colours:
        sys.exit(f"port {bterm.getName()} has no interface colour")
    port_layer = layer(port_colours[prefix], order=4)
    for bpin in bterm.getBPins():
        pin = bpin.getBBox()
        if pin.yMax() == die.yMax():
            box(port_layer, pin.xMin(), die.yMax(), pin.xMax(), die.yMax() + mark)
            bands[("north", prefix)].append((pin.xMin(), pin.xMax()))
        elif pin.xMin() == die.xMin():
            box(port_layer, die.xMin() - mark, pin.yMin(), die.xMin(), pin.yMax())
            bands[("west", prefix)].append((pin.yMin(), pin.yMax()))
        else:
            sys.exit(f"port {bterm.getName()} is on neither the north nor the west edge")
for (side, prefix), spans in bands.items():
    middle = (min(low for low, _ in spans) + max(high for _, high in spans)) / 2
    name = prefix + "*" if prefix == "clk" else prefix + "_*"
    if side == "north":
        text(name, middle, die.yMax() + mark + 10 * scale, kdb.Text.HAlignCenter)
    else:
        text(name, die.xMin() - mark - 3 * scale, middle, kdb.Text.HAlignRight)

# legend
row = 18 * scale
swatch = 10 * scale
column = die.xMin() + 9 * character


def entry(x, y, colour, string, frame=None, narrow=False):
    width = 3 * scale if narrow else swatch
    box(layer(colour, frame, order=5), x, y - swatch / 2, x + width, y + swatch / 2)
    return x + width + 5 * scale + text(string, x + width + 5 * scale, y) + 18 * scale


legend_top = die.yMin() - 14 * scale
rows = [("u_front", front_units), ("u_back", back_units), ("", other_units)]
for index, (heading, entries) in enumerate(rows):
    y = legend_top - (index + 0.5) * row
    text(heading, die.xMin(), y)
    x = column
    for name, _, colour in entries:
        x = entry(x, y, colour, name)
x = entry(x, y, neutral_colour, "clock tree, resets, repair buffers")
y = legend_top - 3.5 * row
text("macros", die.xMin(), y)
x = entry(column, y, macro_fill, "fakeregfile_128x64 (bank index)", macro_frame)
x = entry(x, y, pin_edge_colour, "pin edge", narrow=True)
x = entry(x, y, read_pin_colour, "read data pins", narrow=True)

bar = 10 * micron
box(layer(0x202020, order=5), die.xMax() - bar, y - 1.5 * scale, die.xMax(), y + 1.5 * scale)
text("10 um", die.xMax() - bar - 5 * scale, y, kdb.Text.HAlignRight)

# picture
canvas = kdb.Box(int(die.xMin() - left_px * scale), int(legend_top - 4 * row - 6 * scale),
                 int(die.xMax() + right_px * scale), int(die.yMax() + top_px * scale))
height_px = round(canvas.height() / scale)
view = klay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                   ("text-lazy-rendering", "false"), ("default-font-size", "0"), ("text-color", "#202020")]:
    view.set_config(key, value)
view.show_layout(layout, False)
for (colour, frame, order), index in sorted(layers.items(), key=lambda item: item[0][2]):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(image_path, width_px, height_px, 0, 1, 0, canvas.to_dtype(layout.dbu), False)
print(f"{image_path}: {width_px} x {height_px}, {len(cells)} cells, {len(unlabelled)} without a unit")

# Draws a placed or routed DEF as a small PNG for the README and runs/
# klayout -zz -r scripts/layout_picture.py -rd source=FILE.def -rd picture=FILE.png -rd lefs="A.lef B.lef" -rd width=800
import re
import sys
import pya

picture_width = int(width)


def stop(message):
    print("layout picture: FAIL (%s)" % message)
    sys.exit(1)


# cell sizes
cell_size = {}
for lef in lefs.split():
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            cell_size[name] = (float(words[1]), float(words[3]))

# DEF sections. The upper clock tree is drawn from the nets that the tree stage names: the
# trunk from the port to the centre, and the group and tap nets below it.
clock_net = re.compile(r"^(core_clk|clock_trunk_\S+|clock_group_\S+|clock_tap_\S+)$")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
units = 1000.0
die = None
section = None
placements = []
pins = []
straps = []
clock_wires = []
net = None
pin_name = None
for line in open(source):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
        section = words[0]
    elif words[0] == "END" and len(words) == 2 and words[1] == section:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found:
            placements.append((words[1], words[2], float(found.group(1)) / units, float(found.group(2)) / units, found.group(3)))
    elif section == "PINS":
        if words[0] == "-":
            pin_name = words[1]
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found and pin_name not in ("VDD", "VSS"):
            pins.append((float(found.group(1)) / units, float(found.group(2)) / units))
    elif section == "SPECIALNETS":
        found = re.search(r"(?:ROUTED|NEW)\s+TopMetal2\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            half = float(found.group(1)) / units / 2
            x0, y0, x1, y1 = [float(found.group(index)) / units for index in range(2, 6)]
            straps.append((min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                           max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))
    elif section == "NETS":
        if words[0] == "-":
            net = words[1] if clock_net.match(words[1]) else None
        if net and ("ROUTED" in words or "NEW" in words) and "RECT" not in words:
            corners = []
            for x, y in point.findall(line):
                last = corners[-1] if corners else (None, None)
                corners.append((float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1]))
            if len(corners) >= 2:
                clock_wires.append((net, corners))

if die is None:
    stop("no DIEAREA in %s" % source)
if not placements:
    stop("no placed components in %s" % source)
missing = sorted(set(master for _, master, _, _, _ in placements if master not in cell_size))
if missing:
    stop("no LEF size for %s" % ", ".join(missing[:5]))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
levels = 6
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "macro", "label", "strap", "pin", "trunk", "tree", "legend"], 1)}
density_layers = [layout.layer(20 + level, 0) for level in range(levels)]


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layers["die"]).insert(box(*die))

# standard cells as density in 50 um bins, fill cells left out; macros as outlines with names
bin_size = 50.0
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
area = [[0.0] * rows for _ in range(columns)]
macros = 0
for name, master, x, y, orientation in placements:
    size_x, size_y = cell_size[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    if size_x * size_y > 5000.0:
        top.shapes(layers["macro"]).insert(box(x, y, x + size_x, y + size_y))
        label = pya.DText(name, pya.DTrans(pya.DVector(x + size_x / 2, y + size_y / 2)))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)
        macros += 1
    elif not master.startswith("sg13g2_fill"):
        area[int((x - die[0]) / bin_size)][int((y - die[1]) / bin_size)] += size_x * size_y

for column in range(columns):
    for row in range(rows):
        fill = area[column][row] / (bin_size * bin_size)
        if fill > 0.02:
            level = min(levels - 1, int(fill * levels))
            x0 = die[0] + column * bin_size
            y0 = die[1] + row * bin_size
            top.shapes(density_layers[level]).insert(box(x0, y0, x0 + bin_size, y0 + bin_size))

for strap in straps:
    top.shapes(layers["strap"]).insert(box(*strap))

# pins as short marks inward from their edge
for x, y in pins:
    if x - die[0] < 5.0:
        mark = box(die[0], y - 1.0, die[0] + 30.0, y + 1.0)
    elif die[2] - x < 5.0:
        mark = box(die[2] - 30.0, y - 1.0, die[2], y + 1.0)
    elif y - die[1] < 5.0:
        mark = box(x - 1.0, die[1], x + 1.0, die[1] + 30.0)
    else:
        mark = box(x - 1.0, die[3] - 30.0, x + 1.0, die[3])
    top.shapes(layers["pin"]).insert(mark)

# Clock wires are drawn several times wider than routed so that they stay visible at 800 px.
for name, corners in clock_wires:
    layer = layers["trunk"] if name == "core_clk" or name.startswith("clock_trunk") else layers["tree"]
    wide = 14.0 if layer == layers["trunk"] else 9.0
    path = pya.DPath([pya.DPoint(x, y) for x, y in corners], wide)
    path.round = True
    top.shapes(layer).insert(path)
clock_nets = len(set(name for name, _ in clock_wires))

# legend below the die, spaced by the width of the pixel font
legend_y = die[1] - 70.0
um_per_pixel = (die[2] - die[0] + 40.0) / picture_width
entries = [("cell density", density_layers[3]), ("SRAM macro", layers["macro"]),
           ("core_clk trunk", layers["trunk"]), ("upper clock tree", layers["tree"]),
           ("TopMetal2 straps", layers["strap"]), ("pins", layers["pin"])]
x = die[0]
for text, layer in entries:
    top.shapes(layer).insert(box(x, legend_y - 20.0, x + 60.0, legend_y + 20.0))
    caption = pya.DText(text, pya.DTrans(pya.DVector(x + 80.0, legend_y)))
    caption.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["legend"]).insert(caption)
    x += 80.0 + (len(text) * 7 + 24) * um_per_pixel

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.active_cellview().cell = top
view.clear_layers()


def add_layer(layer_index, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


for level in range(levels):
    shade = 0xe8 - level * 0x1e
    colour = (shade * 3 // 4) << 16 | (shade * 7 // 8) << 8 | shade
    add_layer(density_layers[level], colour, colour, 0)
add_layer(layers["strap"], 0x707070, 0x707070, 0)
add_layer(layers["macro"], 0xf0b070, 0x804010, 0)
# Texts take the view's text colour. Their layers take the colour of what lies below them, so
# that the mark KLayout draws at each text origin does not show.
add_layer(layers["label"], 0xf0b070, 0xf0b070, 1)
add_layer(layers["pin"], 0x006000, 0x006000, 0)
add_layer(layers["tree"], 0xff00c0, 0xff00c0, 0)
add_layer(layers["trunk"], 0xff2000, 0xff2000, 0)
add_layer(layers["die"], 0x000000, 0x000000, 1)
add_layer(layers["legend"], 0xffffff, 0xffffff, 1)

view.max_hier()
frame = pya.DBox(die[0] - 20.0, legend_y - 50.0, die[2] + 20.0, die[3] + 20.0)
view.zoom_box(frame)
picture_height = int(picture_width * frame.height() / frame.width())
view.save_image(picture, picture_width, picture_height)
print("wrote %s %d x %d from %d placed instances, %d macros, %d clock nets, %d pins" %
      (picture, picture_width, picture_height, len(placements), macros, clock_nets, len(pins)))

import re

import pya

# usage: klayout -zz -r flow/floorplan_png.py -rd boxes=... -rd out=... -rd width=900
# the bitmap font of klayout's default-font-size 1 is 9.5 px a character and 14 px tall,
# standing 5 px above its origin
char_width = 9.5
text_rise = 5
text_height = 14
margin = 14
top_margin = 28

banks = []
bank_srams = []
srams = []
chains = []
buffers = {}
for words in (line.split() for line in open(boxes)):
    if words[0] == "die":
        die = [int(value) for value in words[1:5]]
        dbu = 1.0 / int(words[5])
    elif words[0] == "bank":
        banks.append((words[1], words[2], [int(value) * dbu for value in words[3:7]]))
    elif words[0] == "bank_size":
        bank_size = [int(value) * dbu for value in words[1:3]]
    elif words[0] == "bank_sram":
        bank_srams.append((words[1], words[2], [int(value) * dbu for value in words[3:7]]))
    elif words[0] == "sram":
        srams.append((words[1], words[2], [int(value) * dbu for value in words[3:7]]))
    elif words[0] == "port":
        port = (words[1], int(words[2]) * dbu, int(words[3]) * dbu)
    elif words[0] == "clock":
        chains.append((words[1], int(words[2]) * dbu, int(words[3]) * dbu, words[4:]))
    elif words[0] == "buffer":
        buffers[words[1]] = (words[2], int(words[3]), int(words[4]) * dbu, int(words[5]) * dbu)
die = [value * dbu for value in die]


# a box of the bank's own frame placed through the bank's orientation
def place(box, orient, outline):
    x0, y0, x1, y1 = box
    if orient in ("MY", "R180"):
        x0, x1 = bank_size[0] - x1, bank_size[0] - x0
    elif orient not in ("R0", "MX"):
        raise RuntimeError("floorplan_png: bank orientation %s is not drawn" % orient)
    if orient in ("MX", "R180"):
        y0, y1 = bank_size[1] - y1, bank_size[1] - y0
    return [outline[0] + x0, outline[1] + y0, outline[0] + x1, outline[1] + y1]


# u_data0.u_ram -> data
def role(name):
    return re.sub(r"^u_|\d+$", "", re.split(r"[./]", name)[-2])


for name, orient, outline in banks:
    for sram, master, box in bank_srams:
        srams.append((name + "." + sram, master, place(box, orient, outline)))
roles = {master: role(name) for name, master, _ in srams}
masters = sorted(roles, key=roles.get)

# spine between the west and the east banks
centre_x = (die[0] + die[2]) / 2
spine = [max(box[2] for _, _, box in banks if box[2] <= centre_x), die[1],
         min(box[0] for _, _, box in banks if box[0] >= centre_x), die[3]]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
colours = {}


def layer(number, fill, frame, solid=True, line=1):
    colours[number] = (fill, frame, solid, line)
    return layout.layer(number, 0)


spine_layer = layer(1, 0xf3ecd2, 0xf3ecd2)
bank_layer = layer(2, 0xdce6f2, 0x2f4f86, line=2)
die_layer = layer(3, 0x000000, 0x000000, solid=False, line=2)
palette = [0x5b7fc7, 0xd0894a, 0x8a5fb8, 0x4aa37a]
sram_layers = {master: layer(10 + index, palette[index % len(palette)], 0x303030)
               for index, master in enumerate(masters)}
corner_layer = layer(20, 0x2f4f86, 0x2f4f86)
wire_layer = layer(21, 0xd01818, 0xd01818)
trunk_layer = layer(22, 0xd01818, 0x600000)
delay_layer = layer(23, 0xf0a020, 0x805000)
pin_layer = layer(24, 0xffffff, 0xd01818, line=2)
# no frame, which hides the origin mark that the viewer draws under each text
text_layer = layer(30, 0x000000, 0x000000, line=0)

# legend entries flow in rows below the die
entries = [(bank_layer, "box", "bank"), (spine_layer, "box", "spine")]
for master in masters:
    size = re.sub(r"^fakeram\d*_", "", master)
    entries.append((sram_layers[master], "box", "%s SRAM %s" % (roles[master], size)))
entries += [(corner_layer, "corner", "bank origin"), (wire_layer, "line", "clock trunk"),
            (trunk_layer, "mark", "trunk buffer"), (delay_layer, "dot", "delay buffer"),
            (pin_layer, "mark", "bank clk pin")]
picture_width = int(width)
legend = []
row, px = 0, margin
for entry in entries:
    length = 20 + len(entry[2]) * char_width
    if px + length > picture_width - margin:
        row, px = row + 1, margin
    legend.append((entry, px, row))
    px += length + 24

# picture frame, in pixels from the lower left
scale = (picture_width - 2 * margin) / (die[2] - die[0])
row_height = text_height + 8
bottom_margin = margin + (row + 1) * row_height + 4
picture_height = int(round(top_margin + (die[3] - die[1]) * scale + bottom_margin))


def pixels(x, y):
    return (margin + (x - die[0]) * scale, bottom_margin + (y - die[1]) * scale)


def microns(px, py):
    return (die[0] + (px - margin) / scale, die[1] + (py - bottom_margin) / scale)


def box(layer_index, x0, y0, x1, y1):
    top.shapes(layer_index).insert(pya.DBox(x0, y0, x1, y1))


def marker(layer_index, x, y, size_px):
    half = size_px / 2 / scale
    box(layer_index, x - half, y - half, x + half, y + half)


def wire(points):
    top.shapes(wire_layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], 2.0 / scale))


# outlines and srams
box(spine_layer, *spine)
for name, orient, outline in banks:
    box(bank_layer, *outline)
for name, master, outline in srams:
    box(sram_layers[master], *outline)
box(die_layer, *die)

# bank orientation: a triangle in the corner that holds the bank's own origin
leg = 12.0
for name, orient, outline in banks:
    x, y = place([0, 0, 0, 0], orient, outline)[:2]
    dx = leg if x == outline[0] else -leg
    dy = leg if y == outline[1] else -leg
    top.shapes(corner_layer).insert(pya.DPolygon([pya.DPoint(x, y), pya.DPoint(x + dx, y), pya.DPoint(x, y + dy)]))

# clock trunk, each net drawn from its driver along x and then along y
edges = set()
for bank, pin_x, pin_y, path in chains:
    points = [(port[1], port[2])] + [buffers[name][2:] for name in path] + [(pin_x, pin_y)]
    edges.update(zip(points, points[1:]))
for (x0, y0), (x1, y1) in sorted(edges):
    wire([(x0, y0), (x1, y0), (x1, y1)])
shared = {}
for bank, pin_x, pin_y, path in chains:
    for name in path:
        shared[name] = shared.get(name, 0) + 1
# cells less than half as wide as the widest are the balancing delay buffers
widest = max(buffer[1] for buffer in buffers.values())
trunk = {name for name, buffer in buffers.items() if 2 * buffer[1] > widest}
for name, (master, cell_width, x, y) in sorted(buffers.items()):
    marker(trunk_layer if name in trunk else delay_layer, x, y, 7 if name in trunk else 4)
for bank, pin_x, pin_y, path in chains:
    marker(pin_layer, pin_x, pin_y, 7)
port_x, port_y = pixels(port[1], port[2])
top.shapes(wire_layer).insert(pya.DPolygon([pya.DPoint(*microns(port_x, port_y)),
                                            pya.DPoint(*microns(port_x - 5, port_y + 8)),
                                            pya.DPoint(*microns(port_x + 5, port_y + 8))]))

# labels, each placed at the first of its candidate spots that is clear of every label and mark
# placed before it. klayout ends a script with status 0 on SystemExit, so a label without room
# raises RuntimeError
taken = []
for (x0, y0), (x1, y1) in edges:
    ax, ay = pixels(x0, y0)
    bx, by = pixels(x1, y1)
    taken.append((min(ax, bx) - 2, ay - 2, max(ax, bx) + 2, ay + 2))
    taken.append((bx - 2, min(ay, by) - 2, bx + 2, max(ay, by) + 2))
for name, (master, cell_width, x, y) in buffers.items():
    px, py = pixels(x, y)
    taken.append((px - 5, py - 5, px + 5, py + 5))


def label(text, spots, within=None, avoid=()):
    length = len(text) * char_width
    for px, py in spots:
        area = (px, py, px + length, py + text_height)
        inside = within is None or (within[0] <= area[0] and area[2] <= within[2]
                                    and within[1] <= area[1] and area[3] <= within[3])
        clear = not any(area[0] < other[2] and other[0] < area[2] and area[1] < other[3] and other[1] < area[3]
                        for other in taken + list(avoid))
        if inside and clear:
            taken.append(area)
            x, y = microns(px - 1, py - text_rise)
            top.shapes(text_layer).insert(pya.DText(text, pya.DTrans(pya.DVector(x, y))))
            return
    raise RuntimeError("floorplan_png: no room for the label " + text)


def centred(text, px, py):
    return (px - len(text) * char_width / 2, py - text_height / 2)


def pixel_box(outline):
    return pixels(*outline[:2]) + pixels(*outline[2:])


sram_boxes = [pixel_box(outline) for _, _, outline in srams]

# banks: name and orientation in the band below or above their srams
for name, orient, outline in banks:
    text = "%s  %s" % (name, orient)
    inner = [each for each in srams if each[0].startswith(name + ".")]
    low = min(each[2][1] for each in inner)
    high = max(each[2][3] for each in inner)
    x = (outline[0] + outline[2]) / 2
    spots = [centred(text, *pixels(x, y)) for y in ((outline[1] + low) / 2, (high + outline[3]) / 2,
                                                    (outline[1] + outline[3]) / 2)]
    label(text, spots, within=pixel_box(outline), avoid=sram_boxes)

# trunk buffers shared by two banks or more, beside their mark and within the spine
spine_box = pixel_box(spine)
for name in sorted(trunk, key=lambda name: -buffers[name][3]):
    if shared[name] < 2:
        continue
    px, py = pixels(*buffers[name][2:])
    length = len(name) * char_width
    spots = [(x, py + dy) for dy in (-text_height / 2, 3, -text_height - 3, 8, -text_height - 8)
             for x in (px + 7, px - 7 - length)]
    label(name, spots, within=spine_box, avoid=sram_boxes)

# the spine itself and the clock port above the die
middle = (spine_box[0] + spine_box[2]) / 2
label("spine", [centred("spine", middle + dx, py) for py in range(int(spine_box[1]) + 10, int(spine_box[3]), 10)
                for dx in (0, -50, 50)], within=spine_box, avoid=sram_boxes)
label(port[0], [centred(port[0], port_x, port_y + 8 + text_height / 2 + 2)])

# legend below the die
for (layer_index, kind, text), px, row in legend:
    py = bottom_margin - 4 - row_height * (row + 1)
    x0, y0 = microns(px, py)
    x1, y1 = microns(px + 14, py + 12)
    taken.append((px, py, px + 14, py + 12))
    if kind == "box":
        box(layer_index, x0, y0, x1, y1)
    elif kind == "corner":
        top.shapes(layer_index).insert(pya.DPolygon([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x0, y1)]))
    elif kind == "line":
        wire([(x0, (y0 + y1) / 2), (x1, (y0 + y1) / 2)])
    else:
        marker(layer_index, (x0 + x1) / 2, (y0 + y1) / 2, 7 if kind == "mark" else 4)
    label(text, [(px + 20, py - 1)])

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, solid, line) in sorted(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", "1")
view.set_config("bitmap-oversampling", "2")
x0, y0 = microns(0, 0)
x1, y1 = microns(picture_width, picture_height)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, picture_width, picture_height)
print("wrote", out)

import pya

# usage: klayout -zz -r flow/layout_png.py -rd gds=... -rd lyp=... -rd out=... -rd width=800
# routing layers M2 to M7 drawn solid, the rest hidden, so that the wiring and the macros show
shown = {20: "#a0a0a0", 30: "#4080ff", 40: "#40c040", 50: "#ff8000", 60: "#c040c0", 70: "#ff3030"}
# a picture of the whole block may leave the strap layers out (-rd layers=20,30,40,50)
try:
    shown = {number: shown[number] for number in [int(item) for item in layers.split(",")]}
except NameError:
    pass
view = pya.LayoutView()
view.load_layout(gds, 0)
# the largest top cell is the block; the merged GDS can hold stray top cells
layout = view.cellview(0).layout()
block = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
view.select_cell(block.cell_index(), 0)
view.load_layer_props(lyp)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    number = properties.source_layer
    visible = properties.source_datatype == 0 and number in shown
    properties.visible = visible
    if visible:
        properties.dither_pattern = 1
        properties.fill_color = int(shown[number][1:], 16)
        properties.frame_color = int(shown[number][1:], 16)
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# the view spans the cells placed in the block, so that a stray shape cannot shrink the picture
placed = pya.Box()
for instance in block.each_inst():
    placed += instance.bbox()
box = placed.to_dtype(layout.dbu)
view.zoom_box(box)
size = int(width)
height = int(size * box.height() / box.width())
view.save_image(out, size, height)
print("wrote", out)

import pya

# usage: klayout -zz -r flow/layout_png.py -rd gds=... -rd lyp=... -rd out=... -rd width=800
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(out, size, height)
print("wrote", out)

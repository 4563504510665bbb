import pya

# Draws a routed level from its GDS into a PNG. Given with -rd: gds, png, and optionally width
# and layers (GDS layer numbers).
width = int(globals().get("width", "600"))
shown = globals().get("layers", "19 20 30 40 50 60 70 80 90").split()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.add_missing_layers()
view.max_hier()

# METAL LAYERS ONLY
# Wells, implants and cuts would hide the wiring at this size.
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.split("/")[0] in shown and name.split("/")[1].startswith("0")

view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)

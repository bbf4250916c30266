# ============================================================================
# gds_image.py : routed layout picture from the final GDS
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.max_hier()

# The supply straps on M8 and M9 would hide the routing below them.
colours = {"M2": 0x3060c0, "M3": 0xc03030, "M4": 0x30a040, "M5": 0xd08020, "M6": 0x8040b0, "M7": 0x404040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = [word for word in properties.name.split() if word[0].isalpha()]
    shown = len(words) == 2 and words[0] in colours and words[1] == "drawing"
    properties.visible = shown
    if shown:
        properties.fill_color = colours[words[0]]
        properties.frame_color = colours[words[0]]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1000, 1400)

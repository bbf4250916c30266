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
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = [word for word in properties.name.split() if word[0].isalpha()]
    properties.visible = len(words) == 2 and words[0] in shown and words[1] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1000, 1400)

# ============================================================================
# layout_image.py : placed floorplan picture by unit, drawn by klayout
# ============================================================================

import pya

# Units by the first part of the instance name, with their colours.
units = [
    ("macro",  (),                                                    0x2f4f9f),
    ("link",   ("u_link",),                                           0x3f9f3f),
    ("core",   ("u_core",),                                           0xdf8f2f),
    ("switch", ("u_switch",),                                         0x9f3f9f),
    ("south",  ("u_regs", "u_core_occ", "u_link_occ", "u_cfg_clock_mux",
                "u_core_reset_sync", "u_link_reset_sync", "u_cfg_reset_sync"), 0xcf2f2f),
    ("pin",    (),                                                    0x000000),
    ("other",  (),                                                    0xa0a0a0),
]

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
outline = picture.layer(100, 0)

with open(boxes) as lines:
    for line in lines:
        kind, name, *corners = line.split()
        shape = pya.Box(*map(int, corners))
        if kind == "die":
            canvas.shapes(outline).insert(shape)
            continue
        if kind in ("macro", "pin"):
            unit = kind
        else:
            unit = next((key for key, prefixes, _ in units if prefixes and kind.startswith(prefixes)), "other")
        canvas.shapes(layers[unit]).insert(shape.enlarged(150) if kind == "pin" else shape)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

for index, (unit, _, colour) in enumerate(units):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = unit
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 550, 750)
print(f"wrote {image}")

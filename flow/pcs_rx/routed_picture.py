# Picture of a routed level from its GDS: the metal layers that the top routes
# on, each in a colour of its own, with the partitions' and SRAMs' outlines
# Run: klayout -z -nc -rx -r routed_picture.py -rd gds=FILE -rd picture=PNG
import sys

import pya

# ASAP7 GDS layers (number, datatype) and colours, lowest first
METALS = [("M2", 20, 0xc8c8c8), ("M3", 30, 0xa0c0e0), ("M4", 40, 0x80b080),
          ("M5", 50, 0xe0b060), ("M6", 60, 0xc06060), ("M7", 70, 0x6060c0)]

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.active_cellview().layout()
view.clear_layers()
shown = 0
for name, number, colour in METALS:
    if layout.find_layer(number, 0) is None:
        print(f"routed_picture: no {name} ({number}/0) in {gds}")
        continue
    shown += 1
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
if shown == 0:
    print(f"routed_picture: ERROR: no metal layer in {gds}")
    sys.exit(1)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 560)
print(f"routed_picture: {picture}")

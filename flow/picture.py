import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# the supply layers above M7 hide the routing, so only M1 to M7 are drawn
hidden = {"80/0", "85/0", "90/0", "80/251", "90/251"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = f"{properties.source_layer}/{properties.source_datatype}"
    if source in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(png, 600, 900)

# Layout picture of the final GDS: the signal layers M2 to M7 and the outline
import sys

import klayout.lay as lay

gds, layer_props, picture = sys.argv[1:4]

# GDS layer and datatype of M2 to M7 drawing and the die area
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 5)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_props)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 740)

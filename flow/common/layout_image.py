# Layout picture

import pya

# Load the stream with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show the routing layers M2 to M6 and the boundary, since the wells and fill cover the rest
routing = {20, 30, 40, 50, 60, 235}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in routing and props.source_datatype == 0
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()

# Write the picture at the die's aspect, 2400 pixels wide unless width is given
pixels = int(globals().get("width", "2400"))
box = view.active_cellview().cell.dbbox()
view.save_image(image, pixels, round(pixels * box.height() / box.width()))
print(f"layout_image: {image} from {gds}")

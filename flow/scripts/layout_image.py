import pya

# signal layers M3 to M7 by their GDS numbers; the M1 and M2 rails, the M8
# and M9 straps and the cells' insides would hide them
shown = {30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("text-visible", "false")

entry = view.begin_layers()
while not entry.at_end():
    props = entry.current().dup()
    props.visible = props.source_layer in shown
    view.set_layer_properties(entry, props)
    entry.next()

box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, int(width), height)

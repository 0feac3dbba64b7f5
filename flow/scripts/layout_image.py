import pya

# The routed block drawn from its GDS: signal layers M3 to M7 in solid,
# distinct colours on black, higher layers on top, with the M8 and M9 supply
# straps as outlines. Cell insides and the M1 and M2 rails are left out,
# since at this scale they turn the picture into one field.
solid = [(30, 0x3050ff), (40, 0x30c060), (50, 0xe0c020), (60, 0xff6020),
         (70, 0xff40ff)]
outline = [(80, 0x808080), (90, 0xb0b0b0)]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

layout = view.cellview(0).layout()


def add(layer, colour, fill):
    index = layout.find_layer(layer, 0)
    if index is None:
        return
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % layer
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if fill else 1
    props.transparent = False
    props.width = 0 if fill else 1
    view.insert_layer(view.end_layers(), props)


for layer, colour in outline:
    add(layer, colour, False)
for layer, colour in solid:
    add(layer, colour, True)

box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, int(width), height)

# Picture of M3, M4, V3 and V4 round one grid stack, for runs/eco1.rst.
# klayout -zz -rd gds=GDS -rd out=PNG -rd x=UM -rd y=UM -r eco/stack_picture.py
import pya

colors = {30: 0xc0c0c0, 40: 0x3070ff, 35: 0xff3030, 45: 0x20a020}

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for number, color in colors.items():
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0 if number in (35, 45) else 5
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")

centre_x, centre_y = float(x), float(y)
view.zoom_box(pya.DBox(centre_x - 0.30, centre_y - 0.11, centre_x + 0.25, centre_y + 0.15))
view.save_image(out, 660, 312)

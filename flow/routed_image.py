# Layout picture of the routed design: the signal layers M2 to M7
# Run with klayout -zz -rd gds=FILE -rd image=FILE -r flow/routed_image.py
import pya

# Keep the routing layers, in the kit's GDS layer numbers, drawn from M2 up
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
styles = [
    (20, 0, "#3a78d8", 0, "M2"),
    (30, 0, "#30a050", 0, "M3"),
    (40, 0, "#e08a20", 0, "M4"),
    (50, 0, "#c03030", 0, "M5"),
    (60, 0, "#8040c0", 0, "M6"),
    (70, 0, "#20a0a0", 0, "M7"),
]
for number, datatype, colour, pattern, name in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (number, datatype)
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1200, 620)
print("image: " + image)

# Layout picture of the placed design
import pya

# Read the outlines listed by the stage report
picture = pya.Layout()
picture.dbu = 0.001
sheet = picture.create_cell("rte")
layers = {
    "die": picture.layer(1004, 0),
    "cell": picture.layer(1003, 0),
    "macro": picture.layer(1002, 0),
    "keepout": picture.layer(1001, 0),
}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        sheet.shapes(layers[kind]).insert(pya.DBox(*[float(value) for value in corners]))

# Draw the die, the macros, the cells and the keep-out
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.max_hier_levels = 2
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [(1004, "#000000", 1), (1003, "#8a8a8a", 0), (1002, "#3060c0", 0), (1001, "#d02020", 2)]
for number, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1200, 620)
print("image: " + image)

import pya

# Each line of the boxes table holds a class and x0 y0 x1 y1 in um. Macros
# and regions are drawn as outlines over the cells, the trunk on top.
colors = {
  "tile": 0xe8e8e8,
  "sram": 0xf0d8b0,
  "other": 0xa0a0a0,
  "feeder": 0x3c6edc,
  "output": 0x28a046,
  "kset": 0xe68c1e,
  "regs": 0x9646be,
  "apb": 0xc83ca0,
  "trunk": 0x000000,
  "die": 0x000000,
  "region": 0xd00000,
}
outlined = {"die": 0.6, "region": 0.5, "tile": 0.4, "sram": 0.4}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}

with open(boxes) as table:
  for line in table:
    kind, *numbers = line.split()
    x0, y0, x1, y1 = (float(number) for number in numbers)
    if kind in ("tile", "sram"):
      top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
    if kind in outlined:
      points = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
      top.shapes(layers["die" if kind == "die" else kind]).insert(pya.DPath(points, outlined[kind]))
    elif kind not in ("tile", "sram"):
      top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for name, color in colors.items():
  properties = pya.LayerPropertiesNode()
  properties.source = f"{list(colors).index(name) + 1}/0"
  properties.fill_color = color
  properties.frame_color = 0x606060 if name in ("tile", "sram") else color
  properties.dither_pattern = 0
  properties.width = 1
  view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "1600"))
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()) + 8)
view.save_image(png, width, height)

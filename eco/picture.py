# klayout -zz -r eco/picture.py -rd boxes=BOXES -rd png=PNG
import klayout.db as db
import klayout.lay as lay

# drawn in this order, so the change lies on top of the released cells
colors = {"die": 0xffffff, "core": 0xf4f4f4, "macro": 0x808080, "cell": 0xb8c8e0, "route": 0x30a030,
          "resized": 0x2050d0, "added": 0xe07000, "spare": 0xd000d0}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors)}
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind in ("added", "spare", "resized"):
            x0, y0, x1, y1 = x0 - 3000, y0 - 3000, x1 + 3000, y1 + 3000
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, color in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colors).index(kind)}/0@1"
    props.fill_color = color
    props.frame_color = 0x000000 if kind in ("die", "macro") else color
    props.dither_pattern = 0
    props.width = 1
    props.fill_brightness = 0
    props.frame_brightness = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1200)
print("wrote", png)

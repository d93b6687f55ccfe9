# klayout -zz -r lowpower/picture.py -rd boxes=BOXES -rd units=UNITS_TSV -rd png=PNG
# cells coloured by unit, the macros grey and the clock gates black, each gate drawn 6 um wide so that it shows
import klayout.db as db
import klayout.lay as lay

unit_colors = {
    "u_capture": 0x8c564b, "u_linearize": 0x1f77b4, "u_cancel": 0x2ca02c, "u_cic": 0xbcbd22,
    "u_halfband": 0xff7f0e, "u_lms": 0x9467bd, "u_out_fifo": 0x17becf, "u_bridge": 0xe377c2, "u_regs": 0x7f7f7f,
    "u_crc": 0xd62728, "clock tree": 0x000080, "other": 0xc0c0c0,
}
colors = {"die": 0xffffff, **unit_colors, "macro": 0x909090, "gate": 0x000000}

units_path = units
units = {}
with open(units_path) as handle:
    for line in handle:
        name, unit, _ = line.rstrip("\n").split("\t")
        units[name] = unit

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors)}
missing = 0
with open(boxes) as handle:
    for line in handle:
        kind, name, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind == "cell":
            unit = units.get(name)
            if unit is None:
                missing += 1
                unit = "other"
            kind = unit if unit in unit_colors else "other"
        elif kind == "gate":
            x0, y0, x1, y1 = x0 - 2000, y0 - 1000, x1 + 2000, y1 + 1000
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
print("wrote", png, "cells without a unit:", missing)

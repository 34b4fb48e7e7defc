# Mastic-ILV layout picture: cells coloured by unit, macros outlined
import os
import pya

flow_dir = os.environ["FLOW_DIR"]
stage = os.environ["STAGE"]

colours = {
    "macro": 0x404040, "u_tracker": 0xe6194b, "u_xbar": 0x3cb44b, "u_occupancy": 0xffe119,
    "u_migctl": 0x4363d8, "u_copy": 0xf58231, "g_lane": 0x911eb4, "u_remap": 0x46f0f0,
    "u_regs": 0xf032e6, "u_cpl_sync": 0xbcf60c, "g_egress": 0xfabebe, "u_sampler": 0x008080,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mastic_ilv")
layers = {}
die = None
with open(os.path.join(flow_dir, stage + ".cells.txt")) as cells:
    for line in cells:
        name, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        if name == "die":
            die = pya.DBox(x0, y0, x1, y1)
            continue
        unit = name if name in colours else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

# legend right of the die, one swatch and name for each unit drawn
names = {
    "macro": "SRAM macros", "u_tracker": "conflict tracker", "u_xbar": "egress crossbar",
    "u_occupancy": "occupancy", "u_migctl": "migration controller", "u_copy": "copy engine",
    "g_lane": "ingress lanes", "u_remap": "remap table", "u_regs": "registers",
    "u_cpl_sync": "completion sync", "g_egress": "egress FIFOs", "u_sampler": "sampler",
    "other": "clock tree, repair, other",
}
label_layer = layout.layer(101, 0, "label")
step = die.height() / 16
x = die.right + step
y = die.top - step
for unit in [u for u in names if u in layers]:
    top.shapes(layers[unit]).insert(pya.DBox(x, y - 0.6 * step, x + 0.6 * step, y))
    top.shapes(label_layer).insert(pya.DText(names[unit], pya.DTrans(x + 0.9 * step, y - 0.55 * step)))
    y -= step

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "mastic_ilv"
view.set_config("default-text-size", f"{0.45 * step:.2f}")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
for unit, layer in list(layers.items()) + [("die", outline), ("label", label_layer)]:
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.name = unit
    colour = colours.get(unit, 0xa0a0a0) if unit not in ("die", "label") else 0x000000
    props.fill_color = colour
    props.frame_color = colour if unit != "macro" else 0x000000
    props.dither_pattern = 0 if unit != "die" else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(die.left - step / 2, die.bottom - step / 2, die.right + 7 * step, die.top + step / 2))
view.save_image(os.path.join(flow_dir, stage + ".png"), 1200, 720)

# klayout -zz -r scripts/layout_image.py -rd boxes=TXT -rd png=PNG
import pya

# units, by the start of an instance's name, and their colours
UNITS = [
    ("u_slice", 0x505050), ("u_qmem", 0x8a8a8a),
    ("u_ingress", 0x2f7fd0), ("u_scheduler", 0x30b060), ("u_output.g_crosspoint", 0xd0a020),
    ("u_output.u_arbiter", 0xe03030), ("u_output.u_egress", 0xa040c0), ("u_output", 0xe07030),
    ("u_route_table", 0x2f7fd0), ("u_station", 0x30b060), ("u_scrubber", 0xa040c0),
    ("u_regs", 0xd0a020), ("u_apb", 0xe03030), ("", 0xb0b6bf),
]

picture = pya.Layout()
cell = picture.create_cell("picture")
layers = [picture.layer(index, 0) for index in range(len(UNITS) + 1)]
with open(boxes) as lines:
    for line in lines:
        name, *corners = line.split()
        if name == "die":
            picture.dbu = 1.0 / int(corners.pop())
            cell.shapes(layers[-1]).insert(pya.Box(*map(int, corners)))
            continue
        name = name.replace("/", ".").replace("\\", "")
        index = next(index for index, (unit, _) in enumerate(UNITS) if name.startswith(unit))
        cell.shapes(layers[index]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, colour in enumerate([colour for _, colour in UNITS] + [0x000000]):
    entry = pya.LayerPropertiesNode()
    entry.source = f"{index}/0"
    entry.fill_color = colour
    entry.frame_color = colour
    entry.dither_pattern = 1 if index == len(UNITS) else 0
    view.insert_layer(view.end_layers(), entry)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 1200)

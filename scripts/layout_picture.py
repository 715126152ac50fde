"""Draws the placed instances of narew_acl by unit into a PNG, for the README."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# UNIT COLOURS
groups = {
    "macro": ("SRAM macros", 0x404040),
    "u_stage1": ("stage 1", 0x2f6fd0),
    "u_stage2": ("stage 2", 0x20a050),
    "u_xbar": ("crossbar and ring", 0xe08a10),
    "u_ring": ("crossbar and ring", 0xe08a10),
    "u_counter": ("counters", 0xc02828),
    "u_reg_core": ("register port", 0x8a3ab9),
    "u_bridge": ("register port", 0x8a3ab9),
    "u_issue": ("issue and queue", 0x17a2b8),
    "u_queue": ("issue and queue", 0x17a2b8),
}
other = ("buffers and glue", 0xb0b0b0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("narew_acl")
layers = {}
die = None
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"unparsed line: {line.strip()}")
        group, x0, y0, x1, y1 = fields[0], *map(float, fields[1:])
        if group == "die":
            die = db.DBox(x0, y0, x1, y1)
            continue
        if group.startswith("spare_"):
            label, colour = "spare cells", 0x000000
        else:
            label, colour = groups.get(group, other)
        if label not in layers:
            layers[label] = (layout.layer(len(layers) + 1, 0), colour)
        top.shapes(layers[label][0]).insert(db.DBox(x0, y0, x1, y1))
if die is None:
    sys.exit("no die line")
outline = layout.layer(100, 0)
edge = 0.4
for side in (db.DBox(die.left, die.bottom, die.right, die.bottom + edge), db.DBox(die.left, die.top - edge, die.right, die.top),
             db.DBox(die.left, die.bottom, die.left + edge, die.top), db.DBox(die.right - edge, die.bottom, die.right, die.top)):
    top.shapes(outline).insert(side)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for label, (layer, colour) in list(layers.items()) + [("outline", (outline, 0x000000))]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    props.name = label
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
height = max(1, int(width * (die.height() + 4) / (die.width() + 4)))
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height}), groups: {', '.join(layers)}")

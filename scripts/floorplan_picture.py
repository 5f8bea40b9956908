import pya

height = int(globals().get("height", "600"))

records = []
with open(units) as table:
    for line in table:
        records.append(line.split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


# CLASSES, IN DRAWING ORDER
classes = [
    ("south_band", "south band", 0xf6e3c6),
    ("spine", "spine", 0xfaf0a8),
    ("channel", "channels", 0xd6e6f2),
    ("strip", "strips", 0xeedcea),
    ("partition", "partition (VDDS)", 0xf2f2f2),
    ("register_file", "register file", 0x555555),
    ("other", "other (buffers, tree)", 0xb0b0b0),
    ("filter", "counting filter", 0xd62728),
    ("table_master", "table master", 0x1f77b4),
    ("drain_engine", "drain engine", 0xff7f0e),
    ("merge_chain", "merge chain", 0x2ca02c),
    ("sample_merge", "sample merge", 0x9467bd),
    ("home_port", "home port", 0x8c564b),
    ("table_bus", "table bus", 0x17becf),
    ("configuration", "configuration", 0xbcbd22),
    ("clamps", "clamps, isolation", 0xe377c2),
    ("clock_reset", "clock gates, resets", 0x000000),
    ("fence", "fence", 0x303030),
    ("legend", "", 0x202020),
]
layers = {key: layout.layer(index, 0, key) for index, (key, _, _) in enumerate(classes, 1)}


def draw(key, shape):
    top.shapes(layers[key]).insert(shape)


# FLOORPLAN
die = box(next(record[1:5] for record in records if record[0] == "die"))
part_die = box(next(record[1:5] for record in records if record[0] == "part_die"))
register_files = [box(record[2:6]) for record in records if record[0] == "register_file"]
partitions = [(box(record[2:6]), record[6]) for record in records if record[0] == "partition"]

for outline, orient in partitions:
    draw("partition", outline)
    for local in register_files:
        if orient == "MY":
            placed = pya.DBox(outline.right - (local.right - part_die.left), outline.bottom + local.bottom - part_die.bottom,
                              outline.right - (local.left - part_die.left), outline.bottom + local.top - part_die.bottom)
        else:
            placed = local.moved(outline.left - part_die.left, outline.bottom - part_die.bottom)
        draw("register_file", placed)

# SPINE, CHANNELS, STRIPS AND SOUTH BAND
# Derived from where the partitions stand, so that a moved column or row is drawn as placed.
band_top = min(outline.bottom for outline, _ in partitions)
columns = {}
for outline, _ in partitions:
    columns.setdefault((outline.left, outline.right), []).append(outline)
edges = sorted(columns)
draw("south_band", pya.DBox(die.left, die.bottom, die.right, band_top))
draw("strip", pya.DBox(die.left, band_top, edges[0][0], die.top))
draw("strip", pya.DBox(edges[-1][1], band_top, die.right, die.top))
for (_, west), (east, _) in zip(edges, edges[1:]):
    draw("spine", pya.DBox(west, band_top, east, die.top))
for (left, right) in edges:
    stack = sorted(columns[(left, right)], key=lambda outline: outline.bottom)
    for lower, upper in zip(stack, stack[1:]):
        draw("channel", pya.DBox(left, lower.top, right, upper.bottom))
    draw("strip", pya.DBox(left, stack[-1].top, right, die.top))

# CELLS
# The clock gates and reset synchronizers are about a micron wide, so each is drawn as a 3 um mark on its
# own centre to stay visible at this scale.
for record in records:
    if record[0] != "cell":
        continue
    shape = box(record[2:6])
    if record[1] == "clock_reset" and record[6] == "named":
        shape = pya.DBox(shape.center(), shape.center()).enlarged(1.5, 1.5)
    draw(record[1], shape)

for record in records:
    if record[0] == "fence":
        draw("fence", box(record[2:6]))

# LEGEND
generator = pya.TextGenerator.default_generator()
text_height = 14.0
magnification = text_height / (generator.height() * generator.dbu())
entries = [(key, label) for key, label, _ in classes if label]
pitch = die.height() / len(entries)
for row, (key, label) in enumerate(entries):
    y = die.top - (row + 1) * pitch + (pitch - text_height) / 2
    swatch = pya.DBox(die.right + 12, y, die.right + 12 + text_height, y + text_height)
    draw(key, swatch)
    words = generator.text(label, layout.dbu, magnification)
    words.move(pya.DVector(die.right + 12 + 1.6 * text_height, y).to_itype(layout.dbu))
    top.shapes(layers["legend"]).insert(words)

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for key, _, color in classes:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0@1"
    node.fill_color = color
    node.frame_color = 0x7a7a7a if key == "partition" else color
    node.dither_pattern = 1 if key == "fence" else 0
    node.width = 3 if key == "fence" else 2 if key == "partition" else 1
    view.insert_layer(view.end_layers(), node)

area = top.dbbox().enlarged(6, 6)
width = int(height * area.width() / area.height())
view.save_image_with_options(png, width, height, 0, 0, 2, area, False)
print(f"wrote {png} ({width} x {height})")

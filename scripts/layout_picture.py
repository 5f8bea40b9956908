# Renders a placed or routed DEF with its LEFs to a small PNG for the README.
# klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png [-rd width=640]
#   [-rd layers="OUTLINE M6"] [-rd window="X0 Y0 X1 Y1"] (um)
import os
import pya

lefs = [os.path.abspath(name) for name in lefs.split()]
width = int(globals().get("width", "640"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# OUTLINES, MACRO BLOCKAGES AND THE UPPER METALS ONLY
layout = view.active_cellview().layout()
colors = {"OUTLINE": 0x9aa5b1, "M2": 0x8fbcbb, "M3": 0xbf616a, "M4.OBS": 0x4c566a, "M6.OBS": 0xd8dee9, "M5.OBS": 0x81a1c1, "M5": 0xd08770, "M6": 0x5e81ac,
          "M7": 0xa3be8c, "M8": 0xb48ead, "M9": 0xebcb8b}
shown = globals().get("layers", " ".join(colors)).split()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in shown:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[info.name]
    node.frame_color = colors[info.name]
    node.dither_pattern = 1 if info.name.endswith("OBS") or info.name == "OUTLINE" else 2
    view.insert_layer(view.end_layers(), node)

box = layout.top_cell().bbox()
if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in window.split())
    box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")

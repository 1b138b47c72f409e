# Routed layout picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
spare_kinds = ["sdfrbp_1", "nand2_1", "nor2_1", "inv_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "xnor2_1", "buf_4",
               "tielo", "tiehi"]
lane_colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]

# Read the cell sizes from the LEFs
sizes = {}
for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"):
    master = None
    with open(os.path.join(platform, "lef", name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Read the die and the placed components from the DEF
scale = 1000.0
die = None
components = []
with open(def_file) as stream:
    inside = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            placed = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if placed:
                name, master, x, y, orient = placed.groups()
                components.append((name, master, float(x) / scale, float(y) / scale, orient))
print(f"picture: {len(components)} components in {def_file}")

# Draw each cell as a box on the layer of its group: a lane, the clock tree, the spine, or an SRAM
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("colonsay_had")
layers = {group: layout.layer(number, 0) for number, group in enumerate(
    ["lane0", "lane1", "lane2", "lane3", "lane4", "lane5", "lane6", "lane7", "spine", "clock", "sram", "die", "spare",
     "spare_group"])}
spare_groups = {}
for name, master, x, y, orient in components:
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    lane = re.match(r"g_lane\\?\[(\d)\\?\]", name)
    spare = re.match(r"spare_(.+)_(" + "|".join(spare_kinds) + r")_\d+$", name)
    if spare:
        group = "spare"
        box = spare_groups.get(spare.group(1), (x, y, x + width, y + height))
        spare_groups[spare.group(1)] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    elif master.startswith("RM_"):
        group = "sram"
    elif name.startswith(("clkbuf", "clkload", "sram_clock")):
        group = "clock"
    elif lane:
        group = f"lane{lane.group(1)}"
    else:
        group = "spine"
    top.shapes(layers[group]).insert(pya.DBox(x, y, x + width, y + height))
top.shapes(layers["die"]).insert(pya.DBox(*die))

# Ring each spare group so that it shows at the picture's scale
for box in spare_groups.values():
    top.shapes(layers["spare_group"]).insert(pya.DBox(*box).enlarged(15, 15))
print(f"picture: {len(spare_groups)} spare groups marked")

# Render with a colour for each group
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colors = {f"lane{lane}": color for lane, color in enumerate(lane_colors)}
colors.update({"spine": 0xbdbdbd, "clock": 0xffd700, "sram": 0x303030, "die": 0x000000, "spare": 0xff00ff,
               "spare_group": 0xff00ff})
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 1 if group in ("die", "spare_group") else 0
    properties.width = 3 if group == "spare_group" else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(*die).enlarged(10, 10))
width = 900
height = int(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file}, {width} x {height}")

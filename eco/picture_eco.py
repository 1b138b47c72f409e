# ECO layout picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = os.environ["PICTURE_DEF"]
start_file = os.environ["PICTURE_START"]
png_file = os.environ["PICTURE_PNG"]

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

# Read the names of the start cells, which the ECO kept
with open(start_file) as stream:
    start = {line.split(" ", 1)[0].strip("{}") for line in stream if line.strip()}
print(f"picture: {len(start)} start cells in {start_file}")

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

# Draw the start cells grey and the new ones red, each new one enlarged to show at this scale
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("colonsay_had")
layers = {group: layout.layer(number, 0) for number, group in enumerate(["start", "sram", "new", "die"])}
added = 0
for name, master, x, y, orient in components:
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("RM_"):
        group = "sram"
    elif name.replace("\\", "") in start or name in start:
        group = "start"
    else:
        group = "new"
        box = box.enlarged(4, 4)
        added += 1
    top.shapes(layers[group]).insert(box)
top.shapes(layers["die"]).insert(pya.DBox(*die))
print(f"picture: {added} new cells marked")

# Render, the new cells above the rest
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colors = {"start": 0xc8c8c8, "sram": 0x505050, "new": 0xd62728, "die": 0x000000}
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 1 if group == "die" else 0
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

# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# Read the kit's cell layouts
cell_layouts = []
for path in (os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds")):
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"gds: read {path}, {layout.cells()} cells")

# Read the DEF with every LEF named in full, so that vias and pins keep their place wherever the DEF lies
# The kit's layer map puts each pin on its drawing and pin datatypes and its label on the text datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name)
                    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", sram + ".lef")]
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_lef_pins = False
options.lefdef_config = config
top = pya.Layout()
top.read(def_file, options)
print(f"gds: read {def_file}")

# Refuse a layout with a cell that has no shapes, but for the SRAM's own empty placeholders
top_cell = top.top_cell()
empty = []
for index in top_cell.called_cells():
    cell = top.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if top_cell.name != "colonsay_had" or len(top.top_cells()) != 1 or empty:
    print(f"gds: FAIL, top cells {[cell.name for cell in top.top_cells()]}, empty cells {sorted(set(empty))[:10]}")
    sys.exit(1)

# Count the pins and labels of the top cell
for name, layer, pin, text in (("Metal3", 30, 2, 25), ("Metal4", 50, 2, 25), ("TopMetal1", 126, 2, 25)):
    pins = top_cell.shapes(top.layer(layer, pin)).size()
    labels = top_cell.shapes(top.layer(layer, text)).size()
    print(f"gds: {name} pins {pins} on {layer}/{pin}, labels {labels} on {layer}/{text}")

# Write
top.write(gds_file)
print(f"gds: wrote {gds_file}, top cell {top_cell.name}, {len(list(top_cell.called_cells()))} cells below it")

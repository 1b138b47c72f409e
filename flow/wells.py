#!/usr/bin/env python3
# Wells rules on the whole GDS

import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

gds, top, report = sys.argv[1:4]

# Give the deck whole paths, since it reads a relative report path from the GDS's folder
gds = os.path.abspath(gds)
report = os.path.abspath(report)
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")

# Run the kit's NWell and nBuLay tables alone, SRAM layouts included
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
           "-rd", f"topcell={top}", "-rd", "run_mode=deep", "-rd", "threads=1", "-rd", "tables=nwell nbulay",
           "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
           "-rd", "no_pin=true", "-rd", "no_forbidden=true", "-rd", "no_recommended=false"]
print(f"wells: {os.path.basename(gds)}, top cell {top}, the kit's nwell and nbulay tables", flush=True)
start = time.time()
with open(report + ".log", "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
print(f"wells: deck ended with status {status} after {time.time() - start:.0f} s, log in {report}.log", flush=True)
if status != 0 or not os.path.exists(report):
    print("wells: FAIL, the deck wrote no report")
    sys.exit(1)

# Count the markers of each rule, inside the SRAMs too
layout = db.Layout()
layout.read(gds)
srams = db.Region()
for instance in layout.cell(top).each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
markers = rdb.ReportDatabase()
markers.load(report)
rules = 0
total = 0
for category in markers.each_category():
    rules += 1
    count = 0
    inside = 0
    for item in markers.each_item_per_category(category.rdb_id()):
        count += 1
        for value in item.each_value():
            box = value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else None
            if box is None and value.is_edge_pair():
                box = value.edge_pair().bbox()
            if box is not None and srams.interacting(db.Region(box.to_itype(layout.dbu))).count():
                inside += 1
                break
    total += count
    print(f"  {category.name():14s} {count:6d} markers, {inside} of them inside an SRAM")
if rules == 0:
    print("wells: FAIL, the report holds no rule")
    sys.exit(1)
print(f"wells: {'PASS' if total == 0 else 'FAIL'}, {total} markers over {rules} rules")
sys.exit(0 if total == 0 else 1)

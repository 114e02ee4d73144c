# ==============================================================================
# check_gds.py  GDS view read back by KLayout
# ==============================================================================

import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# GDS numbers of the kit's drawing layers
TOP_METAL_1 = 126
TOP_METAL_2 = 134

gds_file, lef_file, top_name = sys.argv[1:4]
faults = []

# ------------------------------------------------------------------------------
# Outline from the LEF view
# ------------------------------------------------------------------------------
with open(lef_file) as stream:
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.MULTILINE)
if not match:
    sys.exit(f"GDS check: no SIZE in {lef_file}")
width, height = float(match.group(1)), float(match.group(2))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit(f"GDS check: {gds_file} could not be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells are {tops}, not {top_name} alone")
else:
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty() or abs(box.width() - width) > 1.0 or abs(box.height() - height) > 1.0:
        faults.append(f"extent {box.width():.2f} x {box.height():.2f} um differs from the abstract's {width:.2f} x {height:.2f} um")

    # shapes on the top metals, over the whole hierarchy
    counts = {}
    for number in (TOP_METAL_1, TOP_METAL_2):
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end() and count < 1:
                    count += 1
                    shapes.next()
        counts[number] = count
    if not counts[TOP_METAL_1]:
        faults.append("no shape on TopMetal1, which carries the supply pins")
    if counts[TOP_METAL_2]:
        faults.append("shapes on TopMetal2, which belongs to the chip")

    cells = sum(1 for _ in top.each_inst())
    if not cells:
        faults.append("the top cell holds no instance")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"GDS check of {gds_file} failed with {len(faults)} faults")
print(f"GDS check of {gds_file} passed: top cell {top_name}, {box.width():.2f} x {box.height():.2f} um, {cells} instances, nothing on TopMetal2")

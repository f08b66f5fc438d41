# Read-back of the GDS of one level in KLayout

import os
import re
import sys

import klayout.db as kdb

design = os.environ["DESIGN"]
out = os.environ["HANDOFF_OUT"]
gds = os.path.join(out, f"{design}.gds")
print(f"Read-back: {gds}", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# Stream the layout in
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"{gds} is missing or empty")
layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")

# Check the top cell, its size and the cells below it
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design} alone")
top = layout.cell(design)
box = top.dbbox()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
print(f"GDS: {layout.cells()} cells, top cell {design}, {box.width():.3f} x {box.height():.3f} um, "
      f"{len(list(top.each_inst()))} instances in the top cell", flush=True)
if empty:
    fail(f"{len(empty)} empty cells besides the SRAM models: {empty[:5]}")

# Hold the outline to the abstract's size
lef = os.path.join(out, f"{design}.lef")
if not os.path.isfile(lef):
    fail(f"{lef} is missing, so the outline can't be compared")
with open(lef) as file:
    sizes = re.findall(r"^\s*SIZE (\S+) BY (\S+) ;", file.read(), re.MULTILINE)
if not sizes:
    fail(f"no SIZE in {lef}")
width, height = (float(value) for value in sizes[-1])
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"the layout spans {box.width():.3f} x {box.height():.3f} um, the abstract {width:.3f} x {height:.3f} um")

# The top must contain the partition's layout, placed eight times
if design != "spu_partition":
    partition = layout.cell("spu_partition")
    if partition is None or partition.is_empty():
        fail("the partition's layout is missing from the top's GDS")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "spu_partition")
    if placed != 8:
        fail(f"spu_partition is placed {placed} times in the top cell")
    print(f"GDS: spu_partition placed 8 times, {partition.dbbox().width():.3f} x {partition.dbbox().height():.3f} um", flush=True)
print(f"PASS {gds}", flush=True)

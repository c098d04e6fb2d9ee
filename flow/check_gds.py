import os
import sys

import klayout.db as db

gds = os.environ["GDS"]
counts = dict(line.split() for line in open(os.environ["COUNTS"]))
macros = ["fakeregfile_128x64", "fakeram_256x128", "fakeregfile_64x64"]

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["whitecap_cce"]:
    sys.exit(f"check gds: {gds}: top cells {tops}, expected whitecap_cce")
top = layout.cell("whitecap_cce")

# instances of the top as in the final database, every macro among them
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA"):
        placed[name] = placed.get(name, 0) + instance.size()
faults = []
total = sum(placed.values())
if total != int(counts["instances"]):
    faults.append(f"{total} instances, the final database has {counts['instances']}")
for macro in macros:
    if placed.get(macro, 0) != int(counts[macro]):
        faults.append(f"{placed.get(macro, 0)} {macro}, the final database has {counts[macro]}")

# The kit ships no layout for its SRAM stand-ins, so their cells hold no
# shapes and every other cell must hold some.
for cell in layout.each_cell():
    if cell.name in macros:
        if not cell.is_empty():
            faults.append(f"macro cell {cell.name} has shapes")
    elif cell.is_empty():
        faults.append(f"cell {cell.name} has no layout")

die = [float(value) for value in counts["die"].split(",")]
box = top.dbbox()
if box.left < die[0] or box.bottom < die[1] or box.right > die[2] or box.top > die[3]:
    faults.append(f"layout {box} reaches beyond the die {die}")

print(f"check gds: {gds}, {total} instances, "
      + ", ".join(f"{placed.get(macro, 0)} {macro}" for macro in macros)
      + f", {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")
if faults:
    sys.exit(f"check gds: {gds}: " + "; ".join(faults[:10]))
print("check gds: passed")

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
macros = ["fakeregfile_128x64", "fakeram_256x128", "fakeregfile_64x64"]

# The platform's technology gives the layer map; its LEF path is relative to
# the DEF's folder, so the LEFs are named here by absolute path.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.cell("whitecap_cce")
if top is None:
    print("stream: no whitecap_cce cell in the DEF")
    sys.exit(1)

# Wire rectangles that the DEF's paths do not carry as the database has them
# (flow/wire_patches.py), added as they are; the layer numbers are those of
# the platform's layer map in asap7.lyt.
layer_numbers = {f"M{level}": (number, 0) for level, number in
                 ((1, 19), (2, 20), (3, 30), (4, 40), (5, 50), (6, 60), (7, 70), (8, 80), (9, 90))}
patches = os.path.join(flow_dir, "6_final.patches")
added = 0
with open(patches) as handle:
    scale = None
    for line in handle:
        fields = line.split()
        if line.startswith("# dbu_per_micron"):
            scale = 1.0 / int(fields[2])
            continue
        if not fields or line.startswith("#"):
            continue
        if scale is None or len(fields) != 5 or fields[0] not in layer_numbers:
            print(f"stream: unreadable line in {patches}: {line.strip()}")
            sys.exit(1)
        x1, y1, x2, y2 = (int(value) * scale for value in fields[1:])
        top.shapes(layout.layer(*layer_numbers[fields[0]])).insert(pya.DBox(x1, y1, x2, y2))
        added += 1
if added == 0:
    print(f"stream: no wire rectangles in {patches}")
    sys.exit(1)
print(f"stream: {added} wire rectangles added from 6_final.patches")

# cell views from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell("whitecap_cce").copy_tree(top)

# The SRAMs are black boxes with no GDS, so only they may stay empty.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != "whitecap_cce" and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
# KLayout exits with 0 on sys.exit with a message, so the code is given alone.
if errors:
    print(f"stream: {errors} errors")
    sys.exit(1)

merged.write(os.path.join(flow_dir, "6_final.gds"))
print(f"stream: {merged.cells()} cells written to 6_final.gds")

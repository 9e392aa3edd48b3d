# =============================================================================
# gds_picture.py  Picture of the merged tile GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--platform", required=True)
parser.add_argument("--top", default="gpb_tile")
parser.add_argument("--block", default="gpb_part")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--macros", default="fakeram_256x128,fakeram7_256x32,fakeregfile_128x64")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_picture: FAIL {arguments.gds} has no cell {arguments.top}")

# -----------------------------------------------------------------------------
# SRAM outlines
# -----------------------------------------------------------------------------
# The SRAMs are black boxes in the GDS, so their outlines are drawn from the
# LEF sizes on a layer of the picture's own. The GDS merge placed every
# instance so that the cell's origin is the outline's lower left corner. An
# SRAM that has a layout is drawn as it is.
outline_layer = layout.layer(db.LayerInfo(1000, 0, "SRAM outline"))
outlined = 0
found_macros = 0
for macro in arguments.macros.split(","):
    cell = layout.cell(macro)
    if cell is None:
        continue
    found_macros += 1
    if not cell.bbox().empty():
        continue
    with open(f"{arguments.platform}/lef/{macro}.lef") as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if size is None:
        sys.exit(f"gds_picture: FAIL the LEF of {macro} gives no size")
    width, height = (float(value) for value in size.groups())
    cell.shapes(outline_layer).insert(db.DBox(0, 0, width, height))
    outlined += 1
if found_macros == 0:
    sys.exit("gds_picture: FAIL no SRAM cell found in the GDS")

# Each partition gets a frame at its bounding box.
frame_layer = layout.layer(db.LayerInfo(1001, 0, "Partition frame"))
partition = layout.cell(arguments.block)
if partition is None or partition.bbox().empty():
    sys.exit(f"gds_picture: FAIL {arguments.gds} has no layout of {arguments.block}")
partition.shapes(frame_layer).insert(partition.bbox())

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Cells on M1 in solid grey, and the signal routing of M3 to M5 as lines.
# M2 holds the follow-pin rails, M6 the partitions' supply straps and M7 to
# M9 the tile's, which would cover the cells, so these are left out together
# with vias, pins and labels.
shown = [
    ("19/0@1",   "#c8ccd4", 0),   # M1
    ("30/0@1",   "#d4a017", 1),   # M3
    ("40/0@1",   "#1f77b4", 1),   # M4
    ("50/0@1",   "#d62728", 1),   # M5
    ("1000/0@1", "#404040", 0),   # SRAM outlines
    ("1001/0@1", "#000000", 1),   # partition frames
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.cellview(index).cell = top
view.clear_layers()
for source, colour, dither in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.png, arguments.width, height, 1, 2, 1, box, False)
print(f"gds_picture: {arguments.png} ({arguments.width} x {height}), {outlined} SRAM kinds outlined")

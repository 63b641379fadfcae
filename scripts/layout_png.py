#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_png.py
# Picture of a placed level for the run records
# ------------------------------------------------------------------------------

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_png.py BOXES PNG")

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Kind: layer number, frame and fill colour, dither pattern (1 hollow). The
# TopMetal2 straps of the top cover the whole die and are left out.
styles = {
    "die":       (1, 0x000000, 0xffffff, 1),
    "cell":      (2, 0x8c96aa, 0x8c96aa, 0),
    "blockage":  (3, 0xe0a000, 0xe0a000, 1),
    "macro":     (4, 0x303848, 0xb4bccc, 5),
    "Metal5":    (5, 0xc07820, 0xc07820, 0),
    "TopMetal1": (6, 0x2048c0, 0x2048c0, 0),
    "pin":       (8, 0xd02020, 0xd02020, 0),
    "new":       (9, 0xe00000, 0xe00000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

with tempfile.TemporaryDirectory() as folder:
    shapes_file = os.path.join(folder, "picture.oas")
    layout.write(shapes_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(shapes_file, False)
view.clear_layers()
view.max_hier()

for kind, (number, frame, fill, dither) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
width = 800
height = max(200, round(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")

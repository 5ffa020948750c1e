# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: picture.py SHAPES PNG")
shapes_path, png_path = sys.argv[1:]

# Build a layout from the shape list
styles = {
    "die": (1, 0x000000, 0xffffff, 1),
    "core": (2, 0x909090, 0xffffff, 1),
    "TopMetal2": (3, 0x20a020, 0x20a020, 9),
    "cell": (4, 0x4070d0, 0x4070d0, 0),
    "macro": (5, 0x202020, 0xc8c8c8, 0),
    "blockage": (6, 0xe07000, 0xe07000, 9),
    "Metal5": (7, 0x2040ff, 0x2040ff, 9),
    "TopMetal1": (8, 0xe02020, 0xe02020, 9),
    "pin": (9, 0xc000c0, 0xc000c0, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}
with open(shapes_path) as file:
    for line in file:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 1.0))
        else:
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# Draw it
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, frame, fill, pattern) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
scale = 900 / max(box.width(), box.height())
view.save_image(png_path, int(box.width() * scale) + 1, int(box.height() * scale) + 1)
print(f"picture: {png_path}")

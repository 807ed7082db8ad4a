import csv
import sys

import pya


def fail(message):
    print(f"FAIL unit map: {message}")
    sys.exit(1)


# BOXES
try:
    boxes, image, title
except NameError:
    fail("run as klayout -zz -rd boxes=CSV -rd image=PNG -rd title=TEXT -r scripts/unit_map.py")
try:
    with open(boxes, newline="") as file:
        rows = list(csv.DictReader(file))
except OSError as error:
    fail(f"cannot read {boxes}: {error}")
dies = [row for row in rows if row["kind"] == "die"]
units = [row for row in rows if row["kind"] == "unit"]
if len(dies) != 1 or not units:
    fail(f"{boxes} holds no die or no units")
die = pya.DBox(*(float(dies[0][key]) for key in ("x1", "y1", "x2", "y2")))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("unit_map")
layers = {}
colors = {}
for number, row in enumerate(units):
    layers[row["name"]] = layout.layer(number + 1, 0)
    colors[row["name"]] = int(row["detail"].lstrip("#"), 16)
macro_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
spare_layer = layout.layer(103, 0)
spare_color = None
spare_used_layer = layout.layer(104, 0)
spare_used_color = None
# A spare group is some 30 x 8 um, two pixels tall in the picture, so each gets a square marker of its own.
marker = 30.0

top.shapes(frame_layer).insert(die)
for row in rows:
    box = pya.DBox(float(row["x1"] or 0), float(row["y1"] or 0), float(row["x2"] or 0), float(row["y2"] or 0))
    if row["kind"] == "cell":
        if row["name"] not in layers:
            fail(f"cell of unknown unit {row['name']}")
        top.shapes(layers[row["name"]]).insert(box)
    elif row["kind"] == "macro":
        top.shapes(macro_layer).insert(box)
    elif row["kind"] == "region" and row["detail"] != "gap":
        top.shapes(frame_layer).insert(box)
    elif row["kind"] == "spare":
        center = box.center()
        top.shapes(spare_layer).insert(pya.DBox(center.x - marker / 2, center.y - marker / 2,
                                                center.x + marker / 2, center.y + marker / 2))
        spare_color = int(row["detail"].lstrip("#"), 16)
    elif row["kind"] == "spare_used":
        center = box.center()
        top.shapes(spare_used_layer).insert(pya.DBox(center.x - marker, center.y - marker,
                                                     center.x + marker, center.y + marker))
        spare_used_color = int(row["detail"].lstrip("#"), 16)

# REGION LABELS
font = pya.TextGenerator.default_generator()
text_height = 36.0


def label(text, x, y):
    shapes = font.text(text, layout.dbu, text_height)
    top.shapes(text_layer).insert(shapes.moved(pya.Vector(int(x / layout.dbu), int(y / layout.dbu))))


west = die.left - 420.0
for row in rows:
    if row["kind"] == "region" and row["detail"] in ("band", "spine"):
        middle = (float(row["y1"]) + float(row["y2"])) / 2
        label(row["name"], west + 10, middle - text_height / 2)

# The carrier's number goes on the upper macro of each pair.
for row in rows:
    if row["kind"] == "region" and row["detail"] == "channel":
        label(row["name"].replace("channel", "carrier"), float(row["x1"]) + 20, float(row["y2"]) + 30)

# LEGEND
east = die.right + 60.0
swatch = 60.0
step = 110.0
y = die.top - swatch
for row in units:
    top.shapes(layers[row["name"]]).insert(pya.DBox(east, y, east + swatch, y + swatch))
    label(row["name"], east + swatch + 30, y + (swatch - text_height) / 2)
    y -= step
top.shapes(macro_layer).insert(pya.DBox(east, y, east + swatch, y + swatch))
label("macros", east + swatch + 30, y + (swatch - text_height) / 2)
if spare_used_color is not None:
    y -= step
    top.shapes(spare_used_layer).insert(pya.DBox(east, y, east + swatch, y + swatch))
    label("spares in use", east + swatch + 30, y + (swatch - text_height) / 2)
y -= 2 * step
label(title, east, y)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, solid=True):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn on top, and the units over the grey class where they share a pixel.
show(macro_layer, 0x303030, 0x9a9a9a)
show(frame_layer, 0x000000, 0x9a9a9a, solid=False)
for row in reversed(units):
    show(layers[row["name"]], colors[row["name"]], colors[row["name"]])
if spare_color is not None:
    show(spare_layer, spare_color, 0x000000)
if spare_used_color is not None:
    show(spare_used_layer, spare_used_color, 0xffffff)
show(text_layer, 0xffffff, 0xffffff)

area = pya.DBox(west, die.bottom - 20, east + 900.0, die.top + 20)
height = 1000
width = int(round(height * area.width() / area.height()))
view.zoom_box(area)
view.save_image(image, width, height)
print(f"unit map: wrote {image}, {width} x {height}")

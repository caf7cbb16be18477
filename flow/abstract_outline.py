"""Give the writer's abstract the block's L: an OVERLAP polygon, obstructions clipped to it, pins left open."""
import json
import sys

import klayout.db as db

raw_path, outline_path, target = sys.argv[1:]
outline = json.load(open(outline_path))
lines = open(raw_path).read().splitlines()

UNITS = 1000


def dbu(value):
    return round(float(value) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


# Split the writer's file into the part before OBS, the obstructions by
# layer, and the closing lines
start = lines.index("  OBS")
end = lines.index("  END", start)
head, tail = lines[:start], lines[end + 1:]
obstructions = {}
for line in lines[start + 1:end]:
    words = line.split()
    if words[0] == "LAYER":
        layer = words[1]
        obstructions.setdefault(layer, db.Region())
    elif words[0] == "RECT":
        obstructions[layer].insert(db.Box(*map(dbu, words[1:5])))
    else:
        sys.exit(f"abstract_outline: unexpected line in OBS: {line}")

# Pin shapes by layer
pins = {}
layer = None
for line in head:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        pins.setdefault(layer, []).append(db.Box(*map(dbu, words[1:5])))

die = db.Polygon([db.Point(dbu(x), dbu(y)) for x, y in outline["die"]])
block = db.Region(die)
notch = (db.Region(die.bbox()) - block).merged()
order = list(obstructions)
top_level = order.index(outline["top_layer"]) if outline["top_layer"] in order else len(order)

# Obstructions inside the L only. Layers above the block's own metal belong
# to the chip and get none. Each pin keeps its layer's spacing free around
# it, so that a top can reach it from the outline edge and drop its vias on
# the supply straps.
clipped = {}
for index, layer in enumerate(order):
    if index > top_level:
        continue
    region = obstructions[layer] & block
    if layer in outline["spacing"]:
        space = dbu(outline["spacing"][layer])
        windows = db.Region([box.enlarged(space, space) for box in pins.get(layer, [])])
        region -= windows
    rectangles = region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    boxes = []
    for polygon in rectangles.each():
        if not polygon.is_box():
            sys.exit(f"abstract_outline: {layer} left a shape that is no rectangle")
        boxes.append(polygon.bbox())
    clipped[layer] = sorted(boxes, key=lambda box: (box.bottom, box.left))

body = ["  OBS", "    LAYER OVERLAP ;"]
corners = " ".join(f"{microns(point.x)} {microns(point.y)}" for point in die.each_point_hull())
body.append(f"      POLYGON {corners} ;")
for layer, boxes in clipped.items():
    if not boxes:
        continue
    body.append(f"    LAYER {layer} ;")
    for box in boxes:
        body.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
body.append("  END")

with open(target, "w") as out:
    out.write("\n".join(head + body + tail) + "\n")

width = notch.bbox().width() / UNITS
height = notch.bbox().height() / UNITS
dropped = [layer for index, layer in enumerate(order) if index > top_level]
print(f"abstract: notch {width:.2f} x {height:.2f} um, "
      f"{sum(map(len, clipped.values()))} obstructions on {len(clipped)} layers, none on {' '.join(dropped) or 'no layer'}")

"""Hand-off views read back as a top would: the abstract's L, its pins in the GDS, and the netlist's ports."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--map", required=True, help="the platform's GDS layer map")
parser.add_argument("--top", required=True, help="top netlist to write, which instantiates the block")
parser.add_argument("--chip-layers", default="TopMetal2", help="layers that belong to the chip")
arguments = parser.parse_args()

# Ports that the floorplan puts on the notch edge
NOTCH_PORTS = re.compile(r"chip_[iq]\[\d+\]|chip_valid|clk_chip")
# How far a pin may stand back from the outline edge
EDGE_REACH = 0.5

failures = []


def fail(text):
    print(f"fail: views {text}")
    failures.append(text)


def check(text):
    print(f"check: views {text}")


# Abstract
UNITS = 1000


def dbu(value):
    return round(float(value) * UNITS)


text = open(arguments.lef).read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S)
name, body = macro[1], macro[2]
width, height = map(dbu, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
size = db.Box(0, 0, width, height)


def shapes(section):
    found = []
    layer = None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, db.Polygon(db.Box(*map(dbu, words[1:5])))))
        elif words[:1] == ["POLYGON"]:
            values = list(map(dbu, words[1:-1]))
            found.append((layer, db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])))
    return found


pins = {}
for pin, section in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
    use = re.search(r"USE (\w+)", section)
    pins[pin] = {"use": use[1] if use else "SIGNAL", "shapes": shapes(section)}
obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
obstructions = shapes(obstruction[1]) if obstruction else []

outline = db.Region([polygon for layer, polygon in obstructions if layer == "OVERLAP"]).merged()
if outline.is_empty():
    fail("abstract: no OVERLAP outline, so the block takes its whole SIZE")
    outline = db.Region(size)
notch = (db.Region(size) - outline).merged()
if outline.bbox() != size:
    fail(f"abstract: outline {outline.bbox()} is not the SIZE box {size}")
if notch.is_empty():
    fail("abstract: the outline has no notch")
else:
    box = notch.bbox()
    check(f"abstract: SIZE {width / UNITS:.2f} x {height / UNITS:.2f} um, "
          f"notch {box.width() / UNITS:.2f} x {box.height() / UNITS:.2f} um at ({box.left / UNITS:.2f}, {box.bottom / UNITS:.2f})")

# Obstructions: none in the notch, none on the chip's layers
blocked = {}
for layer, polygon in obstructions:
    if layer != "OVERLAP":
        blocked.setdefault(layer, db.Region()).insert(polygon)
chip_layers = arguments.chip_layers.split()
for layer, region in blocked.items():
    region.merge()
    if layer in chip_layers:
        fail(f"abstract: obstruction on {layer}, which belongs to the chip")
    inside = region & notch
    if not inside.is_empty():
        fail(f"abstract: {layer} obstruction in the notch, {inside.area() / UNITS ** 2:.1f} um2")
    if not (region - db.Region(size)).is_empty():
        fail(f"abstract: {layer} obstruction outside the SIZE box")
check(f"abstract: obstructions on {' '.join(blocked)}")

# Pins: each on the outline edge and free of obstruction, the notch ports on the notch
sides = []
for edge in outline.edges().each():
    if edge.dx() == 0 and edge.x1 in (0, width):
        side = "west" if edge.x1 == 0 else "east"
    elif edge.dy() == 0 and edge.y1 in (0, height):
        side = "south" if edge.y1 == 0 else "north"
    else:
        side = "notch"
    sides.append((side, edge.bbox()))
on_side = {}
for pin, entry in pins.items():
    if not entry["shapes"]:
        fail(f"pin {pin} has no shape")
        continue
    if entry["use"] != "SIGNAL":
        continue
    layer, polygon = entry["shapes"][0]
    box = polygon.bbox()
    if not (blocked.get(layer, db.Region()) & db.Region(box)).is_empty():
        fail(f"pin {pin} lies under the {layer} obstruction")
    reach = box.enlarged(dbu(EDGE_REACH), dbu(EDGE_REACH))
    side = next((side for side, edge in sides if reach.touches(edge)), None)
    if side is None:
        fail(f"pin {pin} is not within {EDGE_REACH} um of the outline")
    on_side.setdefault(side, []).append(pin)
    if NOTCH_PORTS.fullmatch(pin) and side != "notch":
        fail(f"pin {pin} is on the {side} edge, not the notch")
supplies = [pin for pin, entry in pins.items() if entry["use"] != "SIGNAL"]
check(f"abstract: {len(pins)} pins, " + ", ".join(f"{len(found)} {side}" for side, found in on_side.items() if side)
      + f", supplies {' '.join(supplies)} on {' '.join(sorted({layer for pin in supplies for layer, _ in pins[pin]['shapes']}))}")

# GDS: one top cell, the same outline and nothing in the notch
layout = db.Layout()
layout.read(arguments.gds)
scale = round(1 / layout.dbu) / UNITS
tops = layout.top_cells()
if [cell.name for cell in tops] != [name]:
    fail(f"gds: top cells {' '.join(cell.name for cell in tops[:4])}{' ...' if len(tops) > 4 else ''}, not {name} alone")
top = layout.cell(name)
if top is None:
    sys.exit(f"fail: views gds has no cell {name}")
box = top.bbox()
if box != size * scale:
    fail(f"gds: bounding box {box} differs from the LEF's SIZE")
else:
    check(f"gds: {name} alone on top, bounding box {box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um")

layers = {}
labels = {}
boundary = None
for line in open(arguments.map):
    words = line.split()
    if len(words) == 4 and words[1] == "PIN,LEFPIN":
        layers[words[0]] = layout.find_layer(int(words[2]), int(words[3]))
    elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
        labels[words[1].split("/")[0]] = layout.find_layer(int(words[2]), int(words[3]))
    elif len(words) == 4 and words[0] == "DIEAREA":
        boundary = layout.find_layer(int(words[2]), int(words[3]))

drawn = db.Region(db.RecursiveShapeIterator(layout, top, boundary)) if boundary is not None else db.Region()
if not (drawn.merged() ^ outline.transformed(db.ICplxTrans(scale))).is_empty():
    fail("gds: the boundary layer does not follow the LEF's outline")
else:
    check("gds: boundary follows the LEF's L")
inner = notch.transformed(db.ICplxTrans(scale)).sized(-1)
found = []
for index in layout.layer_indexes():
    near = db.Region(db.RecursiveShapeIterator(layout, top, index, inner.bbox(), True))
    if not (near & inner).is_empty():
        found.append(str(layout.get_info(index)))
if found:
    fail(f"gds: shapes in the notch on {' '.join(found)}")
else:
    check(f"gds: no shape in the notch on any of {len(layout.layer_indexes())} layers")

# Every LEF pin shape drawn on its pin layer, every pin labelled there
pin_shapes = {layer: db.Region(top.shapes(index)) for layer, index in layers.items() if index is not None}
label_texts = {}
for layer, index in labels.items():
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            label_texts.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))
missing_shape = []
missing_label = []
for pin, entry in pins.items():
    for layer, polygon in entry["shapes"]:
        lef_box = db.Region(polygon.transformed(db.ICplxTrans(scale)))
        if not (lef_box - pin_shapes.get(layer, db.Region())).is_empty():
            missing_shape.append(pin)
            break
    placed = [(layer, db.Region(polygon.transformed(db.ICplxTrans(scale)))) for layer, polygon in entry["shapes"]]
    if not any(layer == shape_layer and region.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count()
               for layer, point in label_texts.get(pin, []) for shape_layer, region in placed):
        missing_label.append(pin)
for kind, missing in (("pin shape", missing_shape), ("label", missing_label)):
    if missing:
        fail(f"gds: no {kind} for {len(missing)} pins, {' '.join(missing[:5])}")
check(f"gds: {len(pins) - len(missing_shape)} of {len(pins)} pins drawn on their pin layer, "
      f"{len(pins) - len(missing_label)} labelled on it")

# Netlist ports against the LEF's pins, and the top that the timer reads
netlist = open(arguments.netlist).read()
module = re.search(rf"^module {re.escape(name)}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
declared = re.findall(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", module[2], re.M)
bits = set()
for direction, high, low, port in declared:
    if high:
        bits.update(f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    else:
        bits.add(port)
signals = {pin for pin, entry in pins.items() if entry["use"] == "SIGNAL"}
if bits != signals:
    fail(f"netlist: {len(bits)} port bits against {len(signals)} LEF signal pins, "
         f"only in the netlist: {' '.join(sorted(bits - signals)[:5])}, only in the LEF: {' '.join(sorted(signals - bits)[:5])}")
else:
    check(f"netlist: {len(declared)} ports, {len(bits)} bits, the same as the LEF's signal pins")

with open(arguments.top, "w") as out:
    out.write(f"module {name}_top (\n")
    out.write(",\n".join(f"    {direction} {f'[{high}:{low}] ' if high else ''}{port}"
                         for direction, high, low, port in declared))
    out.write("\n);\n")
    out.write(f"    {name} u_{name} (\n")
    out.write(",\n".join(f"        .{port}({port})" for _, _, _, port in declared))
    out.write("\n    );\nendmodule\n")

if failures:
    print(f"fail: views, {len(failures)} failures")
    sys.exit(1)
print("check: views pass, abstract, GDS and netlist ports")

#!/usr/bin/env python3
"""Mask table of an ECO: which GDS layers of the new layout differ from the start's."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    if not os.path.exists(path):
        return names
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        if "@" in source:
            source = source.split("@")[0]
        if "/" in source and name:
            layer, datatype = source.strip().split("/")[:2]
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name.split(" ")[0])
    return names


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{path}: no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--top", default="fde")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start, start_top = load(args.start, args.top)
    new, new_top = load(args.new, args.top)
    if abs(start.dbu - new.dbu) > 1e-12:
        sys.exit("the two layouts have different database units")
    names = layer_names()

    layers = {}
    for layout in (start, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(layers):
        regions = []
        for layout, top in ((start, start_top), (new, new_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        rows.append((key, names.get(key, ""), regions[0].count(), regions[1].count(), difference.count(), area))

    print(f"Mask table: {args.new} against {args.start} (written by eco/mask_table.py)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - GDS layer")
    print("     - Name")
    print("     - Shapes before")
    print("     - Shapes after")
    print("     - Differs")
    print("     - Area of the difference (um2)")
    for (layer, datatype), name, before, after, count, area in rows:
        print(f"   * - {layer}/{datatype}")
        print(f"     - {name}")
        print(f"     - {before}")
        print(f"     - {after}")
        print(f"     - {'yes' if count else 'no'}")
        print(f"     - {area:.3f}")
    changed = [f"{layer}/{datatype} {name}".strip() for (layer, datatype), name, _, _, count, _ in rows if count]
    print()
    print(f"mask table: {len(changed)} of {len(rows)} layers differ: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()

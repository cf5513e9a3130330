#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck (scripts/antenna_strict/run).

A gate's place is given in the coordinates of the cell in which the deck reports it.

Ant.b gives each gate whose cumulative metal ratio reaches 200. A ratio up to 220 may stand
and is listed; a gate above 220 is a fault. An item of any other rule is a fault. A report
without the deck's categories, or an item whose values cannot be read, fails the check.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDS = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PER_LAYER = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna-strict: FAIL, {message}")
    sys.exit(1)


def centre(points):
    pairs = [tuple(float(v) for v in p.split(",")) for p in points.split(";")]
    xs = [p[0] for p in pairs]
    ys = [p[1] for p in pairs]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = {c.findtext("name", "").strip("'") for c in root.iter("category") if c.find("name") is not None}
    needed = {f"Ant.b_{layer}" for layer in LAYERS} | {"Ant.a", "Ant.c", "Ant.g"}
    if not needed <= categories:
        fail(f"the report lacks the deck's rules {sorted(needed - categories)}")
    items = root.find("items")
    if items is None:
        fail("the report has no item list")
    gates = {}
    others = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        texts = [v.text or "" for v in item.iter("value")]
        shape = next((POLYGON.match(t) for t in texts if POLYGON.match(t)), None)
        if not category.startswith("Ant.b_"):
            others.setdefault(category, []).append(shape.group(1) if shape else "?")
            continue
        layer = category[len("Ant.b_"):]
        if layer not in LAYERS or shape is None:
            fail(f"an item of {category} cannot be read")
        tags = {}
        for text in texts:
            match = VALUE.match(text)
            if match:
                tags[match.group(1)] = float(match.group(2))
        level = LAYERS.index(layer)
        try:
            ratio = sum(tags[name] for name in PER_LAYER[: level + 1])
        except KeyError as missing:
            fail(f"an item of {category} has no value {missing}")
        key = (item.findtext("cell") or "?", shape.group(1))
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, layer)
    over = sorted(((ratio, layer, key[0], centre(key[1])) for key, (ratio, layer) in gates.items()), reverse=True)
    faults = [entry for entry in over if entry[0] > STANDS]
    standing = [entry for entry in over if entry[0] <= STANDS]
    print(f"antenna-strict: {len(over)} gates at or above {LIMIT:.0f}, {len(faults)} above {STANDS:.0f}")
    for ratio, layer, cell, (x, y) in over[:40]:
        verdict = "fault" if ratio > STANDS else "stands"
        print(f"  {ratio:8.1f} up to {layer:9s} gate at ({x:.2f}, {y:.2f}) um  {verdict}  in cell {cell}")
    if len(over) > 40:
        print(f"  ... {len(over) - 40} more")
    for category, shapes in sorted(others.items()):
        print(f"  {category}: {len(shapes)} items, the first at {shapes[0]}")
    if faults or others:
        fail(f"{len(faults)} gates above {STANDS:.0f} and {sum(len(s) for s in others.values())} items of other rules")
    print(f"antenna-strict: PASS, no gate above {STANDS:.0f} ({len(standing)} from {LIMIT:.0f} to {STANDS:.0f} stand)")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: check.py REPORT.lyrdb")
    main(sys.argv[1])

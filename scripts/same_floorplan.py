#!/usr/bin/env python3
"""Compare the floorplan of a layout with that of a reference layout."""

import argparse
import re
import sys


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        return None
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    rows = re.findall(r"^ROW (\S+ \S+ -?\d+ -?\d+ \S+ .*?);", text, re.M)
    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    supplies = statements(text, "SPECIALNETS")
    if units is None or die is None or components is None or pins is None or supplies is None or not rows:
        return None
    return {
        "units": units.group(1),
        "die": " ".join(die.group(1).split()),
        "rows": rows,
        "components": components,
        "pins": pins,
        "supplies": supplies,
    }


def macro_places(components, masters):
    places = {}
    for item in components:
        fields = item.split()
        if len(fields) < 3 or fields[2] not in masters:
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        places[fields[1]] = (fields[2],) + (place.groups() if place else ("none",))
    return places


def pin_shapes(pins):
    shapes = {}
    for item in pins:
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        shapes[name] = (tuple(layers), tuple(place))
    return shapes


def stripes(supplies, layers):
    shapes = set()
    for item in supplies:
        net = item.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)", item):
            if layer in layers:
                shapes.add((net, layer, width, " ".join(points.split())))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macros", required=True, help="masters whose places must match")
    parser.add_argument("--grid-layers", required=True, help="layers whose supply stripes must match")
    args = parser.parse_args()
    masters = set(args.macros.split())
    grid_layers = set(args.grid_layers.split())

    layout = read_def(args.layout)
    reference = read_def(args.reference)
    for path, data in ((args.layout, layout), (args.reference, reference)):
        if data is None:
            print("same-floorplan: FAIL, %s lacks its units, die area, rows, components or pins" % path)
            return 1

    failures = []
    for key in ("units", "die"):
        if layout[key] != reference[key]:
            failures.append("%s %s against %s" % (key, layout[key], reference[key]))
    if sorted(layout["rows"]) != sorted(reference["rows"]):
        failures.append("rows differ (%d against %d)" % (len(layout["rows"]), len(reference["rows"])))

    places = macro_places(layout["components"], masters)
    reference_places = macro_places(reference["components"], masters)
    if not reference_places:
        failures.append("the reference holds no macro of %s" % " ".join(sorted(masters)))
    for name in sorted(set(places) | set(reference_places)):
        if places.get(name) != reference_places.get(name):
            failures.append("macro %s at %s against %s" % (name, places.get(name), reference_places.get(name)))

    shapes = pin_shapes(layout["pins"])
    reference_shapes = pin_shapes(reference["pins"])
    for name in sorted(set(shapes) | set(reference_shapes)):
        if shapes.get(name) != reference_shapes.get(name):
            failures.append("pin %s at %s against %s" % (name, shapes.get(name), reference_shapes.get(name)))

    grid = stripes(layout["supplies"], grid_layers)
    reference_grid = stripes(reference["supplies"], grid_layers)
    if not reference_grid:
        failures.append("the reference holds no supply stripe on %s" % " ".join(sorted(grid_layers)))
    for shape in sorted(grid ^ reference_grid)[:5]:
        failures.append("stripe %s only in %s" % (" ".join(shape), "the layout" if shape in grid else "the reference"))
    if grid != reference_grid:
        failures.append("%d stripes differ" % len(grid ^ reference_grid))

    print("same-floorplan: %s against %s: %d macros, %d pins, %d rows, %d stripes on %s compared" % (
        args.layout, args.reference, len(reference_places), len(reference_shapes), len(reference["rows"]),
        len(reference_grid), " ".join(sorted(grid_layers))))
    for line in failures[:20]:
        print("same-floorplan: differs: %s" % line)
    if failures:
        print("same-floorplan: FAIL, %d differences" % len(failures))
        return 1
    print("same-floorplan: PASS, die area, rows, macro places and orientations, pins and grid stripes as the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

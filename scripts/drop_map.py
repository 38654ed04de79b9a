import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of a rail's static drop, from sign-off's drop analysis")
parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run, with NET.voltage.csv and NET.log")
parser.add_argument("--net", required=True)
parser.add_argument("--power", default="VDD", help="the net whose log states the supply")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die and the macros")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro to outline")
parser.add_argument("--limit", type=float, required=True, help="the level's drop limit, percent of the supply")
parser.add_argument("--tile", type=float, default=1.08, help="side of a tile of the map in um")
parser.add_argument("--png", required=True)
arguments = parser.parse_args()

STEPS = 10
PALETTE = [0x2c7bb6, 0x4a9bc8, 0x74b9d8, 0xa5d5e5, 0xd4edd2,
           0xfff0a8, 0xfecd7c, 0xfca05a, 0xf06b3f, 0xd7191c]


def fail(reason):
    print("drop_map: FAIL %s" % reason)
    sys.exit(1)


def supply_volts(net):
    path = os.path.join(arguments.ir, net + ".log")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    with open(path) as log:
        found = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", log.read())
    if not found:
        fail("%s states no supply voltage" % path)
    return float(found.group(1))


def macro_sizes():
    sizes = {}
    for path in arguments.lef:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro size in %s" % " ".join(arguments.lef))
    return sizes


def die_and_macros(sizes):
    die = None
    macros = []
    units = 1000.0
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(arguments.def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = placed.match(line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(found.group(3)) / units, float(found.group(4)) / units
                    macros.append(db.DBox(x, y, x + width, y + height))
    if die is None:
        fail("%s has no DIEAREA" % arguments.def_file)
    return die, macros


def pin_drops(supply):
    path = os.path.join(arguments.ir, arguments.net + ".voltage.csv")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    ground = supply_volts(arguments.net) == 0.0
    tiles = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(float(row["X location"]) // arguments.tile), int(float(row["Y location"]) // arguments.tile))
            tiles[key] = max(drop, tiles.get(key, drop))
    if not tiles:
        fail("%s has no pin voltages" % path)
    return tiles


supply = supply_volts(arguments.power)
if supply <= 0:
    fail("supply of %s is %g V" % (arguments.power, supply))
die, macros = die_and_macros(macro_sizes())
tiles = pin_drops(supply)
worst = max(tiles.values())
step = worst / STEPS if worst > 0 else 1.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop_map")
levels = [layout.layer(index + 1, 0) for index in range(STEPS)]
outline = layout.layer(100, 0)
text = layout.layer(101, 0)

# tiles, each at the worst pin drop inside it
for (column, row), drop in tiles.items():
    level = min(int(drop / step), STEPS - 1)
    box = db.DBox(column * arguments.tile, row * arguments.tile,
                  (column + 1) * arguments.tile, (row + 1) * arguments.tile)
    top.shapes(levels[level]).insert(box)

# die and macro outlines
for box in [die] + macros:
    frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.6, -0.6).to_itype(layout.dbu))
    top.shapes(outline).insert(frame)

# legend and title
writer = db.TextGenerator.default_generator()
size = die.height() / 40
left = die.right + die.width() / 40
for level in range(STEPS):
    bottom = die.bottom + level * 2.2 * size
    top.shapes(levels[level]).insert(db.DBox(left, bottom, left + 2 * size, bottom + 1.6 * size))
    label = "%.2f TO %.2f%%" % (100 * level * step / supply, 100 * (level + 1) * step / supply)
    top.shapes(text).insert(writer.text(label, layout.dbu, 1.6 * size).moved(
        db.DVector(left + 3 * size, bottom).to_itype(layout.dbu)))
title = "%s STATIC DROP, WORST %.2f%% OF %.3f V, LIMIT %.1f%%" % (
    arguments.net, 100 * worst / supply, supply, arguments.limit)
top.shapes(text).insert(writer.text(title, layout.dbu, 2.5 * size).moved(
    db.DVector(die.left, die.top + 1.5 * size).to_itype(layout.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, color in [(layout.get_info(layer).layer, PALETTE[number]) for number, layer in enumerate(levels)] + \
        [(100, 0x000000), (101, 0x000000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(die.width() / 50, die.height() / 20))
view.save_image(arguments.png, 1800, 1000)
if not os.path.exists(arguments.png):
    fail("%s was not written" % arguments.png)
print("drop_map: %s %s worst %.3f%% of %.3f V in %d tiles of %.2f um" % (
    arguments.png, arguments.net, 100 * worst / supply, supply, len(tiles), arguments.tile))

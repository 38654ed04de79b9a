import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of an ECO's area of a routed DEF, with named cells marked")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, for their sizes")
parser.add_argument("--area", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--marked", required=True, help="file of the cells to mark, one name a line")
parser.add_argument("--title", required=True)
parser.add_argument("--png", required=True)
arguments = parser.parse_args()

CELL, MARKED, FILL, MACRO, TEXT = 1, 2, 3, 4, 5
COLORS = {CELL: 0x9a9a9a, MARKED: 0xd7191c, FILL: 0xe4e4e4, MACRO: 0x2c7bb6, TEXT: 0x000000}


def fail(reason):
    print("eco_picture: FAIL %s" % reason)
    sys.exit(1)


def sizes():
    found = {}
    for path in arguments.lef:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    found[name] = (float(words[1]), float(words[3]))
    return found


with open(arguments.marked) as handle:
    marked = {line.strip() for line in handle if line.strip()}
masters = sizes()
area = db.DBox(*arguments.area)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_area")
layers = {key: layout.layer(key, 0) for key in COLORS}

units = 1000.0
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
seen = set()
in_components = False
with open(arguments.def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = placed.match(line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if master not in masters:
                fail("no LEF size of %s" % master)
            width, height = masters[master]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(3)) / units, float(found.group(4)) / units
            box = db.DBox(x, y, x + width, y + height)
            if not box.overlaps(area) and name not in marked:
                continue
            if name in marked:
                seen.add(name)
                kind = MARKED
            elif name.startswith("FILLER_"):
                kind = FILL
            elif width > 10 or height > 10:
                kind = MACRO
            else:
                kind = CELL
            shape = box if kind != MACRO else box & area
            top.shapes(layers[kind]).insert(shape.enlarged(-0.01, -0.01) if kind != MACRO else shape)

missing = sorted(marked - seen)
if missing:
    fail("no cell %s in %s" % (", ".join(missing[:3]), arguments.def_file))

writer = db.TextGenerator.default_generator()
size = area.height() / 16
top.shapes(layers[TEXT]).insert(writer.text(arguments.title.upper(), layout.dbu, size).moved(
    db.DVector(area.left, area.top + 0.6 * size).to_itype(layout.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
for key, color in COLORS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % key
    properties.fill_color = color
    properties.frame_color = color if key != FILL else 0xc8c8c8
    properties.dither_pattern = 0 if key not in (MACRO,) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area.enlarged(area.width() / 40, area.height() / 6).moved(0, area.height() / 10))
view.save_image(arguments.png, 1000, 560)
if not os.path.exists(arguments.png):
    fail("%s was not written" % arguments.png)
print("eco_picture: %s, %d cells marked, %.1f %.1f to %.1f %.1f um" % (
    arguments.png, len(seen), area.left, area.bottom, area.right, area.top))

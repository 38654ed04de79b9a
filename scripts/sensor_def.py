import argparse
import os
import re
import sys
import time

parser = argparse.ArgumentParser(description="the sensor's halo, routing blockage and supply stacks, from a routed DEF")
parser.add_argument("part", choices=["halo", "routing", "stacks"])
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--lef", action="append", default=[], help="the technology LEF first, then the cells' and macros'")
parser.add_argument("--sensor", default="u_sensor")
parser.add_argument("--halo", type=float, default=3.0, help="um kept free of cells around the sensor")
parser.add_argument("--free-layer", default="M8", help="the lowest layer on which a signal may cross the sensor")
parser.add_argument("--supply", action="append", default=[], help="the sensor's supply pins, each on the net of its name")
arguments = parser.parse_args()
supplies = arguments.supply or ["VDD", "VSS"]


def fail(reason):
    print("sensor_%s: FAIL %s" % (arguments.part, reason))
    sys.exit(1)


def level(layer):
    """metal n is level n, the cut above it n + 0.5; other layers none"""
    found = re.fullmatch(r"[MV](\d+)", layer)
    if not found:
        return None
    return int(found.group(1)) + (0.5 if layer[0] == "V" else 0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def place(box, origin, orient, width, height):
    """a rectangle of a master, in the design, for the DEF's placement and orientation"""
    x0, y0, x1, y1 = box
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    corners = [transforms[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def um(value):
    return "%.3f" % (value / units)


def point(value):
    return "(%s, %s)" % (um(value[0]), um(value[1]))


# LEF: layer widths, vias, master sizes and pins, in microns
widths = {}
tech_vias = {}
masters = {}
for path in arguments.lef:
    if not os.path.exists(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
    for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                shapes.append((layer, tuple(float(v) for v in rect.split())))
        tech_vias[name] = shapes
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    pins.setdefault(pin, []).append((layer, tuple(float(v) for v in rect.split())))
        masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins}

# DEF
if not os.path.exists(arguments.design):
    fail("%s is missing" % arguments.design)
with open(arguments.design) as handle:
    design = handle.read()
print("sensor_%s: %s of %s" % (arguments.part, arguments.design,
                               time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(arguments.design)))))


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), design, re.M | re.S)
    return found.group(1) if found else ""


unit_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
if not unit_match:
    fail("the DEF states no units")
units = int(unit_match.group(1))


def dbu(value):
    return int(round(value * units))


# components: master, placement and orientation
components = {}
for line in re.split(r";\s*$", section("COMPONENTS"), flags=re.M):
    found = re.search(r"-\s+(\S+)\s+(\S+)", line)
    if not found:
        continue
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    halo = re.search(r"\+\s+HALO\s+(SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", line)
    components[found.group(1)] = {
        "master": found.group(2),
        "origin": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        "orient": placed.group(4) if placed else None,
        "halo": (bool(halo.group(1)), [int(v) for v in halo.groups()[1:]]) if halo else None,
    }
sensor = components.get(arguments.sensor)
if sensor is None or sensor["origin"] is None:
    fail("%s is not placed in the DEF" % arguments.sensor)
sensor_master = masters.get(sensor["master"])
if sensor_master is None or sensor_master["size"] is None:
    fail("no LEF gives the size of %s" % sensor["master"])


def outline(component):
    width, height = (dbu(v) for v in masters[component["master"]]["size"])
    return place((0, 0, width, height), component["origin"], component["orient"], width, height)


def pin_shapes(component, pin):
    width, height = (dbu(v) for v in masters[component["master"]]["size"])
    return [(layer, place(tuple(dbu(v) for v in rect), component["origin"], component["orient"], width, height))
            for layer, rect in masters[component["master"]]["pins"].get(pin, [])]


sensor_box = outline(sensor)
print("sensor_%s: %s (%s) %s at %s, outline %s to %s" % (
    arguments.part, arguments.sensor, sensor["master"], sensor["orient"], point(sensor["origin"]),
    point(sensor_box[:2]), point(sensor_box[2:])))

# DEF vias: each layer's rectangles about the via's origin
vias = {name: [(layer, tuple(dbu(v) for v in rect)) for layer, rect in shapes] for name, shapes in tech_vias.items()}
cuts = {name: sum(1 for layer, _ in shapes if layer.startswith("V")) for name, shapes in vias.items()}
for statement in re.split(r";\s*$", section("VIAS"), flags=re.M):
    found = re.search(r"-\s+(\S+)", statement)
    if not found:
        continue
    name = found.group(1)
    rule = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s+CUTSPACING\s+(\d+)\s+(\d+)"
                     r".*?\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement, re.S)
    if rule:
        cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
        bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
        space_x, space_y = int(rule.group(6)), int(rule.group(7))
        bottom_x, bottom_y, top_x, top_y = (int(rule.group(i)) for i in range(8, 12))
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)", statement):
            fail("via %s has an origin, offset or pattern, which this reader does not take" % name)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        vias[name] = [
            (bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
            (cut, (-half_x, -half_y, half_x, half_y)),
            (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)),
        ]
        cuts[name] = rows * columns
    else:
        rects = re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects:
            fail("via %s has neither a rule nor rectangles" % name)
        vias[name] = [(layer, tuple(int(v) for v in rect)) for layer, *rect in rects]
        cuts[name] = sum(1 for layer, *_ in rects if layer.startswith("V"))


def via_layers(name):
    metals = sorted({layer for layer, _ in vias[name] if layer.startswith("M")}, key=level)
    return metals[0], metals[-1]


def via_shapes(name, at):
    if name not in vias:
        fail("via %s is defined in neither the DEF nor the LEF" % name)
    return [(layer, (at[0] + r[0], at[1] + r[1], at[0] + r[2], at[1] + r[3])) for layer, r in vias[name]]


def nondefault_widths():
    rules = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?)(?=^\s*-|\Z)", section("NONDEFAULTRULES"), re.M | re.S):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    return rules


def net_statements(name):
    """each net of a NETS or SPECIALNETS section: name, connections, use, rule and routed paths"""
    for statement in re.split(r";\s*$", section(name), flags=re.M):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[0]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        wiring = re.findall(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|"
                            r"WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP|"
                            r"FREQUENCY|SUBNET|XTALK)\b|\Z)", statement, re.S)
        yield {
            "name": found.group(1),
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[found.end():]),
            "use": use.group(1) if use else "SIGNAL",
            "rule": rule.group(1) if rule else None,
            "paths": [path for block in wiring for path in re.split(r"\bNEW\b", block)],
        }


def path_shapes(path, special, width_of):
    """one routed path's rectangles, each with its layer and kind, and the vias placed on it"""
    tokens = re.findall(r"\(|\)|[^\s()]+", path)
    if not tokens:
        return [], []
    shapes = []
    placed = []
    layer = tokens[0]
    if special:
        width = int(tokens[1])
        index = 2
    else:
        width = width_of(layer)
        index = 1
    last = None
    joined = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 3
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        elif token in ("(", "VIRTUAL", "RECT"):
            start = index + (0 if token == "(" else 1)
            close = tokens.index(")", start)
            values = tokens[start + 1:close]
            index = close + 1
            if token == "RECT":
                a, b, c, d = (int(v) for v in values)
                shapes.append((layer, (last[0] + a, last[1] + b, last[0] + c, last[1] + d), "patch"))
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if token == "(" and joined:
                half = width // 2
                extension = int(values[2]) if len(values) > 2 else (0 if special else half)
                if x == last[0]:
                    box = (x - half, min(y, last[1]) - extension, x + half, max(y, last[1]) + extension)
                else:
                    box = (min(x, last[0]) - extension, y - half, max(x, last[0]) + extension, y + half)
                shapes.append((layer, box, "wire"))
            last = (x, y)
            joined = token == "("
        else:
            if last is None:
                fail("via %s before any point in: %s" % (token, path.strip()[:80]))
            for via_layer, box in via_shapes(token, last):
                shapes.append((via_layer, box, "via " + token))
            placed.append((token, last))
            bottom, top = via_layers(token)
            layer = top if layer == bottom else bottom
            if not special:
                width = width_of(layer)
            joined = True
            index += 1
    return shapes, placed


def halo():
    ring = grow(sensor_box, dbu(arguments.halo))
    print("sensor_halo: %s um around the sensor, %s to %s, %d components read" % (
        arguments.halo, point(ring[:2]), point(ring[2:]), len(components)))
    unknown = sorted({c["master"] for c in components.values() if c["origin"] and c["master"] not in masters})
    if unknown:
        fail("no LEF gives %d masters, such as %s" % (len(unknown), ", ".join(unknown[:3])))

    intruders = []
    nearest = {}
    for name, component in components.items():
        if name == arguments.sensor or component["origin"] is None:
            continue
        box = outline(component)
        if overlaps(box, ring):
            intruders.append("%s (%s) at %s" % (name, component["master"], point(box[:2])))
        gaps = {"west": sensor_box[0] - box[2], "east": box[0] - sensor_box[2],
                "south": sensor_box[1] - box[3], "north": box[1] - sensor_box[3]}
        side = max(gaps, key=gaps.get)
        if side not in nearest or gaps[side] < nearest[side][0]:
            nearest[side] = (gaps[side], name, component["master"])
    for side in ("west", "east", "south", "north"):
        if side in nearest:
            gap, name, master = nearest[side]
            print("sensor_halo: nearest on the %s, %s um: %s (%s)" % (side, um(gap), name, master))

    own = sensor["halo"]
    if own:
        print("sensor_halo: instance halo %s %s um (left, bottom, right, top)" % (
            "soft" if own[0] else "hard", ", ".join(um(v) for v in own[1])))
    else:
        print("sensor_halo: no instance halo")
    own_holds = bool(own) and not own[0] and min(own[1]) >= dbu(arguments.halo)
    blockages = []
    for statement in re.split(r";\s*$", section("BLOCKAGES"), flags=re.M):
        if not re.search(r"-\s+PLACEMENT", statement):
            continue
        soft = bool(re.search(r"\+\s+(SOFT|PARTIAL)", statement))
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) for v in rect)
            if covers(box, ring) or overlaps(box, ring):
                blockages.append((soft, box))
                print("sensor_halo: %s placement blockage %s to %s" % (
                    "soft" if soft else "hard", point(box[:2]), point(box[2:])))
    blockage_holds = any(not soft and covers(box, ring) for soft, box in blockages)
    if not blockages:
        print("sensor_halo: no placement blockage over the halo")

    for intruder in intruders[:5]:
        print("sensor_halo: inside the halo: %s" % intruder)
    passed = not intruders and (own_holds or blockage_holds)
    print("sensor_halo: %s, %d components within %s um of the sensor, halo held by %s" % (
        "PASS" if passed else "FAIL", len(intruders), arguments.halo,
        " and ".join(([] if not own_holds else ["the instance halo"]) + ([] if not blockage_holds else ["a hard blockage"]))
        or "nothing hard"))
    return passed


def routing():
    free = level(arguments.free_layer)
    rules = nondefault_widths()
    sensor_pins = {}
    for pin in masters[sensor["master"]]["pins"]:
        sensor_pins[pin] = pin_shapes(sensor, pin)

    def width_from(rule):
        def width_of(layer):
            if rule and layer in rules.get(rule, {}):
                return rules[rule][layer]
            if layer not in widths:
                fail("the LEF gives no width of %s" % layer)
            return dbu(widths[layer])
        return width_of

    nets = 0
    shapes_read = 0
    over = {}
    at_pins = {}
    crossings = []
    skipped = []
    for section_name, special in (("NETS", False), ("SPECIALNETS", True)):
        for net in net_statements(section_name):
            if net["use"] in ("POWER", "GROUND") or net["name"] in supplies:
                skipped.append(net["name"])
                continue
            nets += 1
            own = [(pin,) + shape for instance, pin in net["pins"] if instance == arguments.sensor
                   for shape in sensor_pins.get(pin, [])]
            for path in net["paths"]:
                for layer, box, kind in path_shapes(path, special, width_from(net["rule"]))[0]:
                    shapes_read += 1
                    if level(layer) is None or not overlaps(box, sensor_box):
                        continue
                    over[layer] = over.get(layer, 0) + 1
                    if level(layer) >= free:
                        continue
                    inside = (max(box[0], sensor_box[0]), max(box[1], sensor_box[1]),
                              min(box[2], sensor_box[2]), min(box[3], sensor_box[3]))
                    reach = dbu(widths.get(layer, 0))
                    pin = next((pin for pin, pin_layer, pin_box in own
                                if pin_layer == layer and covers(grow(pin_box, reach), inside)), None)
                    if pin:
                        at_pins[pin] = at_pins.get(pin, 0) + 1
                        continue
                    crossings.append("%s %s %s at %s" % (net["name"], layer, kind, point(box[:2])))
    if nets == 0 or shapes_read == 0:
        fail("no routed signal net in the DEF")
    print("sensor_routing: %d signal nets, %d routed shapes read; left out as supplies: %s" % (
        nets, shapes_read, ", ".join(sorted(set(skipped))) or "none"))
    print("sensor_routing: signal shapes over the sensor by layer: %s" % (
        ", ".join("%s %d" % (layer, count) for layer, count in sorted(over.items(), key=lambda item: level(item[0])))
        or "none"))
    print("sensor_routing: ending on the sensor's own pins: %d shapes on %d of its %d signal pins" % (
        sum(at_pins.values()), len(at_pins), len([pin for pin in sensor_pins if pin not in supplies])))
    blocked = re.findall(r"-\s+LAYER\s+(\S+)", section("BLOCKAGES"))
    print("sensor_routing: routing blockages in the DEF: %s" % (", ".join(sorted(set(blocked))) or "none"))
    for crossing in crossings[:5]:
        print("sensor_routing: over the sensor below %s: %s" % (arguments.free_layer, crossing))
    passed = not crossings
    print("sensor_routing: %s, %d signal shapes over the sensor below %s, besides those on its own pins" % (
        "PASS" if passed else "FAIL", len(crossings), arguments.free_layer))
    return passed


def stacks():
    nets = {net["name"]: net for net in net_statements("SPECIALNETS")}
    passed = True
    for supply in supplies:
        pins = pin_shapes(sensor, supply)
        if not pins:
            fail("%s has no pin %s in its LEF" % (sensor["master"], supply))
        net = nets.get(supply)
        if net is None or not any(instance in ("*", arguments.sensor) and pin == supply for instance, pin in net["pins"]):
            print("sensor_stacks: %s/%s is not on the special net %s" % (arguments.sensor, supply, supply))
            passed = False
            continue

        # the net's wires by layer, and each via with its rectangles by layer
        wires = {}
        placed = []
        for path in net["paths"]:
            shapes, vias_on_path = path_shapes(path, True, None)
            for layer, box, kind in shapes:
                if kind == "wire":
                    wires.setdefault(layer, []).append(box)
            for name, at in vias_on_path:
                bottom, top = via_layers(name)
                placed.append({"name": name, "bottom": bottom, "top": top, "at": at,
                               "rects": {layer: box for layer, box in via_shapes(name, at)}})
        print("sensor_stacks: net %s, %d wires and %d vias read" % (
            supply, sum(len(boxes) for boxes in wires.values()), len(placed)))

        # from each via on the pin, up through vias that meet on a layer,
        # directly or through a wire of the net, to a strap of the free layer
        for pin_layer, pin_box in pins:
            print("sensor_stacks: %s pin on %s, %s to %s" % (supply, pin_layer, point(pin_box[:2]), point(pin_box[2:])))
            found = 0
            for first in placed:
                if first["bottom"] != pin_layer or not overlaps(first["rects"][pin_layer], pin_box):
                    continue
                chain = [first]
                layer = first["top"]
                reach = first["rects"][layer]
                while level(layer) < level(arguments.free_layer):
                    region = [reach] + [box for box in wires.get(layer, []) if overlaps(box, reach)]
                    step = next((via for via in placed if via["bottom"] == layer
                                 and any(overlaps(via["rects"][layer], box) for box in region)), None)
                    if step is None:
                        break
                    chain.append(step)
                    layer = step["top"]
                    reach = step["rects"][layer]
                straps = [box for box in wires.get(layer, []) if overlaps(box, reach)]
                if layer == arguments.free_layer and straps:
                    found += 1
                    strap = "%s strap y = %s to %s" % (layer, um(straps[0][1]), um(straps[0][3]))
                else:
                    strap = "stops on %s" % layer
                print("sensor_stacks: %s x = %s: %s, %s" % (supply, um(first["at"][0]), ", ".join(
                    "%s-%s %s (%d cuts) at y = %s" % (via["bottom"], via["top"], via["name"], cuts.get(via["name"], 0),
                                                      um(via["at"][1])) for via in chain), strap))
            print("sensor_stacks: %s %d stacks from %s down to the pin" % (supply, found, arguments.free_layer))
            if found == 0:
                passed = False
    if passed:
        print("sensor_stacks: PASS, every supply pin of the sensor has its own stacks from %s" % arguments.free_layer)
    else:
        print("sensor_stacks: FAIL, a supply pin of the sensor has no stack from %s" % arguments.free_layer)
    return passed


passed = {"halo": halo, "routing": routing, "stacks": stacks}[arguments.part]()
sys.exit(0 if passed else 1)

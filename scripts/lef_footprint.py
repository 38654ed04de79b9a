"""Compare the footprint of a hand-off LEF with a reference LEF.

The footprint is what a chip floorplan takes from an abstract: each macro's
class, origin, size and symmetry, and each pin's direction, use and port
shapes (layer and rectangle). Obstructions are left out, since they follow
the routing inside the block. A missing file or macro, a line that the
reader does not take, a pin that one side lacks and any shape that differs
fail.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--lef", required=True, help="LEF to judge")
parser.add_argument("--reference", required=True, help="LEF whose footprint it must have")
parser.add_argument("--macro", required=True, help="macro to compare")
arguments = parser.parse_args()

MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
# statements inside a macro that carry no footprint and are passed over
IGNORED = ("PROPERTY", "ANTENNA", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class LefError(Exception):
    pass


def read_macro(path, name):
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise LefError("%s can't be read: %s" % (path, error.strerror))
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if macro is None:
            if words[:2] == ["MACRO", name]:
                macro = {"pins": pins}
            continue
        head = words[0]
        if in_obs:
            if head == "END":
                in_obs = False
            continue
        if head == "END" and len(words) == 2 and words[1] == name and pin is None:
            return macro
        if head == "OBS" and pin is None:
            in_obs = True
            continue
        if head == "PIN" and pin is None and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise LefError("%s:%d: pin %s twice" % (path, number, pin))
            pins[pin] = {"shapes": []}
            continue
        if pin is not None:
            if head == "PORT":
                in_port, layer = True, None
            elif head == "END" and in_port:
                in_port = False
            elif head == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif in_port and head == "LAYER":
                layer = words[1]
            elif in_port and head == "RECT":
                if layer is None or len(words) not in (5, 7):
                    raise LefError("%s:%d: unread port shape: %s" % (path, number, line))
                values = words[-4:]
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in values))
            elif head in PIN_KEYS:
                pins[pin][head] = " ".join(words[1:])
            elif not head.startswith(IGNORED):
                raise LefError("%s:%d: unread line in pin %s: %s" % (path, number, pin, line))
            continue
        if head in MACRO_KEYS:
            macro[head] = " ".join(words[1:])
        elif not head.startswith(IGNORED):
            raise LefError("%s:%d: unread line in macro %s: %s" % (path, number, name, line))
    if macro is None:
        raise LefError("%s holds no macro %s" % (path, name))
    raise LefError("%s: macro %s has no END" % (path, name))


try:
    judged = read_macro(arguments.lef, arguments.macro)
    reference = read_macro(arguments.reference, arguments.macro)
except LefError as error:
    print("lef_footprint: FAIL %s" % error)
    sys.exit(1)

differences = []
for key in MACRO_KEYS:
    if judged.get(key) != reference.get(key):
        differences.append("macro %s: %s %s, reference %s" % (arguments.macro, key, judged.get(key), reference.get(key)))
names = sorted(set(judged["pins"]) | set(reference["pins"]))
shapes = 0
for name in names:
    if name not in judged["pins"]:
        differences.append("pin %s: missing" % name)
        continue
    if name not in reference["pins"]:
        differences.append("pin %s: not in the reference" % name)
        continue
    ours, theirs = judged["pins"][name], reference["pins"][name]
    for key in PIN_KEYS:
        if ours.get(key) != theirs.get(key):
            differences.append("pin %s: %s %s, reference %s" % (name, key, ours.get(key), theirs.get(key)))
    if not ours["shapes"]:
        differences.append("pin %s: no port shape" % name)
    if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
        extra = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
        lacking = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
        differences.append("pin %s: shapes differ, %d not in the reference (first %s), %d lacking (first %s)"
                           % (name, len(extra), extra[:1], len(lacking), lacking[:1]))
    shapes += len(ours["shapes"])

for line in differences[:20]:
    print("lef_footprint: %s differs: %s" % (arguments.macro, line))
if differences:
    print("lef_footprint: FAIL %s: %d differences from %s" % (arguments.macro, len(differences), arguments.reference))
    sys.exit(1)
print("lef_footprint: PASS %s: size %s, %d pins and %d port shapes as in %s"
      % (arguments.macro, judged.get("SIZE"), len(names), shapes, arguments.reference))

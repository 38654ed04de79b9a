# deliberate test bug: plants one fault (--fault) at the sensor in a copy of
# the routed DEF, so that scripts/sensor_def.py is seen to fail on it
import argparse
import re

parser = argparse.ArgumentParser(description="a copy of a routed DEF with one fault at the sensor")
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--lef", required=True, help="the sensor's LEF")
parser.add_argument("--out", required=True)
parser.add_argument("--sensor", default="u_sensor")
parser.add_argument("--fault", required=True, choices=[
    "cell_in_halo", "no_hard_halo", "signal_wire", "signal_via", "wire_past_pin", "no_vdd_stack"])
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = handle.read()
with open(arguments.lef) as handle:
    lef = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
placement = re.search(r"^\s*- %s \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N\b.*$" % re.escape(arguments.sensor),
                      design, re.M)
x0, y0 = int(placement.group(1)), int(placement.group(2))
width, height = (round(float(v) * units) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
middle_x, middle_y = x0 + width // 2, y0 + height // 2


def first_signal_net():
    return re.search(r"^    - (\S+) .*?\+ USE SIGNAL\s*\n\s*\+ ROUTED.*?(?= ;\s*$)", design, re.M | re.S)


if arguments.fault == "cell_in_halo":
    # a standard cell of the sensor's interface moved to 1 um east of the sensor
    cell = re.search(r"^(\s*- u_sensor_if\.\S+ \S+ \+ PLACED \( )\d+ \d+( \) \w+)", design, re.M)
    design = design[:cell.start()] + "%s%d %d%s" % (cell.group(1), x0 + width + units, y0, cell.group(2)) + \
        design[cell.end():]

elif arguments.fault == "no_hard_halo":
    # neither the instance halo nor the placement blockage
    design = re.sub(r"(^\s*- %s .*?) \+ HALO [\d ]+;" % re.escape(arguments.sensor), r"\1 ;", design, flags=re.M)
    design = re.sub(r"^BLOCKAGES \d+ ;.*?^END BLOCKAGES\n", "", design, flags=re.M | re.S)

elif arguments.fault in ("signal_wire", "signal_via"):
    # a signal net's M6 wire across the sensor's middle, or an M6 to M7 via at its centre
    net = first_signal_net()
    added = "\n      NEW M6 ( %d %d ) ( %d * )" % (x0 - units, middle_y, x0 + width + units) \
        if arguments.fault == "signal_wire" else "\n      NEW M6 ( %d %d ) VIA67" % (middle_x, middle_y)
    design = design[:net.end()] + added + design[net.end():]

elif arguments.fault == "wire_past_pin":
    # the alarm net's M5 wire carried 2 um beyond its pin, into the sensor
    pin = re.search(r"PIN alarm\b.*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", lef, re.S)
    x = x0 + round((float(pin.group(1)) + float(pin.group(3))) / 2 * units)
    top = y0 + round(float(pin.group(4)) * units)
    net = re.search(r"^    - (\S+) [^;]*?\( %s alarm \).*?\+ ROUTED.*?(?= ;\s*$)" % re.escape(arguments.sensor),
                    design, re.M | re.S)
    design = design[:net.end()] + "\n      NEW M5 ( %d %d ) ( * %d )" % (x, top - units // 10, top + 2 * units) + \
        design[net.end():]

elif arguments.fault == "no_vdd_stack":
    # the VDD vias from M7 up to M8 over the sensor taken out
    special = design.index("\nSPECIALNETS ")
    vdd = re.compile(r"^    - VDD .*?;\s*$", re.M | re.S).search(design, special)

    def inside(found):
        x, y = int(found.group(1)), int(found.group(2))
        return x0 < x < x0 + width and y0 < y < y0 + height

    body = re.sub(r"\n\s*NEW M7 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via7_8_\S+",
                  lambda found: "" if inside(found) else found.group(0), vdd.group(0))
    design = design[:vdd.start()] + body + design[vdd.end():]

with open(arguments.out, "w") as handle:
    handle.write(design)
print("sensor fault %s planted in %s" % (arguments.fault, arguments.out))

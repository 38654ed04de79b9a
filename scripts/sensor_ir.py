import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(description="static drop at the sensor's supply pins, from sign-off's drop analysis")
parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run, with NET.voltage.csv and NET.log")
parser.add_argument("--instance", default="u_sensor")
parser.add_argument("--power", default="VDD")
parser.add_argument("--ground", default="VSS")
parser.add_argument("--limit", type=float, default=1.0, help="percent of the supply, on each rail")
arguments = parser.parse_args()


def fail(reason):
    print("sensor_ir: FAIL %s" % reason)
    sys.exit(1)


def supply_volts(net):
    path = os.path.join(arguments.ir, net + ".log")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    with open(path) as log:
        found = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", log.read())
    if not found:
        fail("%s states no supply voltage" % path)
    print("sensor_ir: %s, supply %.3f V" % (path, float(found.group(1))))
    return float(found.group(1))


def pin_volts(net):
    path = os.path.join(arguments.ir, net + ".voltage.csv")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    with open(path, newline="") as table:
        volts = [float(row["Voltage"]) for row in csv.DictReader(table)
                 if row["Instance"] == arguments.instance and row["Terminal"] == net]
    if not volts:
        fail("%s has no voltage for %s/%s" % (path, arguments.instance, net))
    print("sensor_ir: %s, %d voltage%s of %s/%s" % (path, len(volts), "" if len(volts) == 1 else "s",
                                                  arguments.instance, net))
    return volts


supply = supply_volts(arguments.power)
if supply <= 0:
    fail("supply of %s is %g V" % (arguments.power, supply))

# the power pin's lowest voltage and the ground pin's highest, each against
# the supply
pins = {
    arguments.power: min(pin_volts(arguments.power)),
    arguments.ground: max(pin_volts(arguments.ground)),
}
drops = {
    arguments.power: supply - pins[arguments.power],
    arguments.ground: pins[arguments.ground],
}
worst = 0.0
for net, drop in drops.items():
    percent = 100.0 * drop / supply
    worst = max(worst, percent)
    print("sensor_ir: %s/%s %.2f mV, %.3f%% of %.3f V (pin at %.6f V)"
          % (arguments.instance, net, 1000.0 * drop, percent, supply, pins[net]))

verdict = "PASS" if worst <= arguments.limit else "FAIL"
print("sensor_ir: %s worst %.3f%% (at most %.2f%%)" % (verdict, worst, arguments.limit))
sys.exit(0 if verdict == "PASS" else 1)

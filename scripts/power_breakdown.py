import argparse
import collections
import json
import os
import re

import netlist

parser = argparse.ArgumentParser(description="a sign-off run's power by group, unit, clock gate, threshold voltage and drive")
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
parser.add_argument("--top", required=True)
parser.add_argument("--out", help="write the tables here too")
arguments = parser.parse_args()

failures = []


def fail(message):
    raise SystemExit("power_breakdown: FAIL %s" % message)


def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


# sign-off's table of instance power
table = read(os.path.join(arguments.run, "power", "instances.tsv"))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
if not table or table[0].split("\t") != HEADER:
    fail("instances.tsv does not open with the header %s" % " ".join(HEADER))
power = {}
for number, line in enumerate(table[1:], start=2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        values = [float(field) for field in fields[2:]]
    except ValueError:
        fail("instances.tsv line %d unparsed: %s" % (number, line[:120]))
    if abs(values[0] + values[1] + values[2] - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
        fail("instances.tsv line %d: the parts do not add up to the total" % number)
    power[fields[0]] = (fields[1], values)
if not power:
    fail("instances.tsv holds no instance")

# sign-off's clock network and registers
clock_group = set()
sequential_group = set()
clock_lines = 0
finished = False
for number, line in enumerate(read(os.path.join(arguments.run, "power", "clocks.log")), start=1):
    words = line.split()
    if line.startswith("[WARNING STA-1212]"):
        continue
    if words[:2] == ["GROUP", "clock"] and len(words) == 3:
        clock_group.add(words[2])
    elif words[:2] == ["GROUP", "sequential"] and len(words) == 3:
        sequential_group.add(words[2])
    elif words[:1] == ["CLOCK"] and len(words) == 4:
        clock_lines += 1
    elif line == "SCRIPT FINISHED":
        finished = True
    else:
        fail("clocks.log line %d unparsed: %s" % (number, line[:120]))
if not finished:
    fail("clocks.log has no SCRIPT FINISHED")
if not clock_group or not sequential_group or not clock_lines:
    fail("clocks.log lacks its clock, sequential or CLOCK lines")

# sign-off's figures and the activity that they assume
report_path = os.path.join(arguments.run, "report.json")
if not os.path.isfile(report_path):
    fail("no file %s" % report_path)
with open(report_path) as handle:
    report = json.load(handle)
check = report.get("checks", {}).get("power")
if not check or "figures" not in check:
    fail("report.json has no power check with figures")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
figures = {}
for key in FIGURES:
    if key not in check["figures"]:
        fail("report.json's power check lacks %s" % key)
    figures[key] = check["figures"][key]["value"]
activity = [item["text"] for item in check.get("items", []) if item.get("name") in ("total", "annotated")]
if len(activity) != 2:
    fail("report.json's power check lacks its total or annotated item")

# the routed netlist, for each cell's unit and each register's clock gate
modules = netlist.read_netlist(arguments.netlist)
if arguments.top not in modules:
    fail("%s holds no module %s" % (arguments.netlist, arguments.top))
top = modules[arguments.top]
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
cells = {}
loads = collections.defaultdict(list)
drivers = {}
for cell, name, pins in top.instances:
    cells[name] = (cell, dict(pins))
    for pin, bits in pins:
        for bit in bits:
            if pin in OUTPUTS:
                drivers[bit] = name
            else:
                loads[bit].append((name, pin))
PHYSICAL = r"(TAPCELL|FILLER|DECAP)"
missing = sorted({name for name in power if not re.match(PHYSICAL, power[name][0])}
                 ^ {name for name in cells if not re.match(PHYSICAL, cells[name][0])})
if missing:
    fail("the netlist and the power table differ in %d instances, such as %s" % (len(missing), missing[0]))


def standard(cell):
    return cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))


def group(name):
    cell = power[name][0]
    if re.match(PHYSICAL, cell):
        return "physical cells"
    if not standard(cell):
        return "memories and partitions"
    if name in clock_group:
        return "clock network"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if name in sequential_group:
        return "registers"
    return "combinational"


groups = {name: group(name) for name in power}

# a register's unit is its hierarchy; logic takes the units of the registers
# that it feeds, or else of those that feed it
LEVEL = "(%s)" % arguments.top


def unit_of(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else LEVEL


def outputs_of(name):
    return [bit for pin, bits in cells[name][1].items() if pin in OUTPUTS for bit in bits]


def inputs_of(name):
    return [bit for pin, bits in cells[name][1].items() if pin not in OUTPUTS for bit in bits]


logic = {name for name, what in groups.items() if what in ("combinational", "hold buffers")}
forward = {}
backward = {}


def reach(name, memo, step):
    stack = [(name, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        neighbours = step(current)
        if not expanded:
            stack.append((current, True))
            stack.extend((other, False) for other in neighbours if other in logic and other not in memo)
            continue
        found = set()
        for other in neighbours:
            if other in logic:
                found |= memo.get(other, set())
            elif groups.get(other) == "registers":
                found.add(unit_of(other))
        memo[current] = found


def fanout(name):
    return [load for bit in outputs_of(name) for load, _ in loads[bit]]


def fanin(name):
    return [drivers[bit] for bit in inputs_of(name) if bit in drivers]


for name in logic:
    reach(name, forward, fanout)
    reach(name, backward, fanin)


def unit(name):
    what = groups[name]
    if what == "clock network":
        return "clock network"
    if what in ("memories and partitions", "registers"):
        return unit_of(name)
    if what == "physical cells":
        return None
    found = forward[name] or backward[name]
    if not found:
        return "(ports only)"
    return found.pop() if len(found) == 1 else "(shared by units)"


# each register's clock gate, through the clock buffers
gate_of = {}
for name, (cell, pins) in cells.items():
    if not cell.startswith("ICG"):
        continue
    frontier = outputs_of(name)
    while frontier:
        net = frontier.pop()
        for load, pin in loads[net]:
            if groups[load] == "clock network" and not power[load][0].startswith("ICG"):
                frontier.extend(outputs_of(load))
            elif groups[load] == "registers":
                gate_of[load] = name

# the tables
lines = []


def emit(text=""):
    lines.append(text)


def milliwatts(values):
    return "%9.4f %9.4f %9.4f %9.4f" % tuple(value * 1000 for value in values)


def add(total, values):
    for index in range(4):
        total[index] += values[index]


emit("sign-off run %s, %s" % (arguments.run, report.get("name", "?")))
emit("activity: %s; %s" % tuple(activity))
for note in check.get("notes", []):
    emit("note: %s" % note)
emit()

macro_listed = sum(values[3] for name, (cell, values) in power.items() if groups[name] == "memories and partitions")
constant = figures["macro_power_mw"] / 1000 - macro_listed
by_group = collections.OrderedDict((key, [0, [0.0] * 4]) for key in (
    "memories and partitions", "clock network", "registers", "combinational", "hold buffers", "physical cells"))
for name, (cell, values) in power.items():
    entry = by_group[groups[name]]
    entry[0] += 1
    add(entry[1], values)
by_group["memories and partitions"][1][3] += constant
emit("%-26s %6s %9s %9s %9s %9s %7s" % ("group", "cells", "int mW", "sw mW", "leak mW", "total mW", "share"))
total = figures["power_mw"] / 1000
for key, (count, values) in by_group.items():
    parts = values[:3] if key != "memories and partitions" else [values[0], values[1], values[2]]
    emit("%-26s %6d %s %6.2f%%" % (key, count, milliwatts(parts + [values[3]]), 100 * values[3] / total))
emit("%-26s %6s %9s %9s %9s %9.4f" % ("  of which fixed figures", "", "", "", "", constant * 1000))
emit("%-26s %6d %9s %9s %9s %9.4f" % ("total", len(power), "", "", "", total * 1000))
emit()

# the groups against sign-off's own figures
sums = [0.0] * 4
for name, (cell, values) in power.items():
    add(sums, values)
checks = [
    ("power_mw", (sums[3] + constant) * 1000),
    ("internal_power_mw", sums[0] * 1000),
    ("switching_power_mw", sums[1] * 1000),
    ("leakage_power_mw", sums[2] * 1000),
    ("clock_power_mw", by_group["clock network"][1][3] * 1000),
]
for key, value in checks:
    if abs(value - figures[key]) > 1e-4 + 1e-3 * abs(figures[key]):
        failures.append("%s %.4f against sign-off's %.4f" % (key, value, figures[key]))

by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, [0.0] * 4]))
for name, (cell, values) in power.items():
    where = unit(name)
    if where is None:
        continue
    entry = by_unit[where][groups[name]]
    entry[0] += 1
    add(entry[1], values)
emit("%-22s %-24s %6s %9s %9s %9s %9s" % ("unit", "group", "cells", "int mW", "sw mW", "leak mW", "total mW"))
for where in sorted(by_unit, key=lambda key: -sum(entry[1][3] for entry in by_unit[key].values())):
    for what, (count, values) in sorted(by_unit[where].items()):
        emit("%-22s %-24s %6d %s" % (where, what, count, milliwatts(values)))
emit()

by_gate = collections.defaultdict(lambda: [0, [0.0] * 4])
for name, what in groups.items():
    if what == "registers" and standard(power[name][0]):
        entry = by_gate[gate_of.get(name, "(no gate)")]
        entry[0] += 1
        add(entry[1], power[name][1])
emit("%-40s %6s %9s %9s %12s" % ("registers by clock gate", "flops", "int mW", "total mW", "uW per flop"))
for gate, (count, values) in sorted(by_gate.items(), key=lambda item: -item[1][1][3]):
    emit("%-40s %6d %9.4f %9.4f %12.3f" % (gate, count, values[0] * 1000, values[3] * 1000, values[3] * 1e6 / count))
emit()

VT = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
by_vt = collections.defaultdict(lambda: [0, [0.0] * 4])
by_drive = collections.defaultdict(collections.Counter)
for name, (cell, values) in power.items():
    if groups[name] in ("physical cells", "memories and partitions"):
        continue
    suffix = re.search(r"_ASAP7_75t_\w+$", cell).group()
    vt = VT[suffix]
    entry = by_vt[vt]
    entry[0] += 1
    add(entry[1], values)
    drive = re.search(r"(x\w+?)" + suffix + "$", cell)
    by_drive[drive.group(1) if drive else "-"][vt] += 1
emit("%-6s %6s %9s %9s %9s %9s" % ("vt", "cells", "int mW", "sw mW", "leak mW", "total mW"))
for vt in ("RVT", "LVT", "SLVT"):
    emit("%-6s %6d %s" % (vt, by_vt[vt][0], milliwatts(by_vt[vt][1])))
emit()
emit("%-8s %6s %6s %6s" % ("drive", "RVT", "LVT", "SLVT"))
for drive in sorted(by_drive, key=lambda key: -sum(by_drive[key].values())):
    emit("%-8s %6d %6d %6d" % (drive, by_drive[drive]["RVT"], by_drive[drive]["LVT"], by_drive[drive]["SLVT"]))

text = "\n".join(lines)
print(text)
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(text + "\n")
print("power_breakdown: %s" % ("FAIL " + "; ".join(failures) if failures else "PASS"))
raise SystemExit(1 if failures else 0)

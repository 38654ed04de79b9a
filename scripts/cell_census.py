import argparse
import collections
import re

import netlist

parser = argparse.ArgumentParser(description="cells of a routed netlist by kind, and where its hold buffers end")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", default=[], help="clock ports whose networks are counted")
parser.add_argument("--power", help="a sign-off run's power/instances.tsv, for the power of each kind")
parser.add_argument("--check-hold", type=int, help="fail above this many named hold buffers")
parser.add_argument("--check-hold-scan", type=int, help="fail above this many ending only at scan inputs")
arguments = parser.parse_args()

modules = netlist.read_netlist(arguments.netlist)
if arguments.top not in modules:
    raise SystemExit("cell_census: FAIL %s holds no module %s" % (arguments.netlist, arguments.top))
top = modules[arguments.top]

# Every net of a routed netlist has one driver, so the other pins of a net
# that a buffer drives are its loads, whatever their cells.
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
pins_of_net = collections.defaultdict(list)
instances = {}
for cell, name, pins in top.instances:
    instances[name] = (cell, dict(pins))
    for pin, bits in pins:
        for bit in bits:
            pins_of_net[bit].append((name, pin))
output_ports = set(top.port_bits("output"))


def is_buffer(name):
    return re.match(r"(BUF|HB)", instances[name][0]) is not None


def output_net(name):
    for pin in ("Y", "GCLK"):
        bits = instances[name][1].get(pin)
        if bits:
            return bits[0]
    return None


def endings(name, seen=None):
    """the kinds of pin that a buffer's output reaches through buffers"""
    seen = set() if seen is None else seen
    found = set()
    net = output_net(name)
    if net is None or net in seen:
        return found
    seen.add(net)
    if net in output_ports:
        found.add("data")
    for load, pin in pins_of_net[net]:
        if load == name or pin in OUTPUTS:
            continue
        if is_buffer(load):
            found |= endings(load, seen)
        elif pin == "SI":
            found.add("scan")
        else:
            found.add("data")
    return found


def kind(cell, name):
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return None
    if cell not in ("bin_slice", "droop_temp_sensor") and not cell.endswith("_ASAP7_75t_R") \
            and not cell.endswith("_ASAP7_75t_L") and not cell.endswith("_ASAP7_75t_SL"):
        return "macro"
    if cell in ("bin_slice", "droop_temp_sensor"):
        return "macro"
    if re.match(r"hold\d+$", name):
        return "hold buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF)", cell):
        return "flop"
    return "logic"


# the clock networks: buffers, inverters and gates from the clock ports
clock_cells = set()
frontier = [bit for port in arguments.clock for bit in top.bits(port)]
seen = set()
while frontier:
    net = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    for load, pin in pins_of_net[net]:
        cell = instances[load][0]
        if re.match(r"(BUF|INV|CKINV|ICG|HB)", cell) and pin in ("A", "CLK"):
            clock_cells.add(load)
            out = output_net(load)
            if out:
                frontier.append(out)

counts = collections.Counter()
for cell, name, _ in top.instances:
    what = kind(cell, name)
    if what is None or what == "macro":
        continue
    counts["cells"] += 1
    if name in clock_cells and not cell.startswith("ICG"):
        counts["clock buffers"] += 1
    elif what != "logic":
        counts[what + "s"] += 1
    if re.match(r"(HB|DLY)", cell):
        counts["HB and DLY cells"] += 1
    if cell.startswith("INVxp33"):
        counts["INVxp33 cells"] += 1

ends = collections.Counter()
for cell, name, _ in top.instances:
    if kind(cell, name) != "hold buffer":
        continue
    found = endings(name)
    label = "scan and data" if found == {"scan", "data"} else "scan only" if found == {"scan"} else \
        "data only" if found == {"data"} else "no load"
    ends[label] += 1

for key in ("cells", "flops", "clock gates", "clock buffers", "hold buffers", "HB and DLY cells", "INVxp33 cells"):
    print("cell_census: %s %d" % (key, counts[key]))
for key in ("scan only", "data only", "scan and data", "no load"):
    print("cell_census: hold buffers ending at %s %d" % (key, ends[key]))

# power of the top's own cells by kind, from the sign-off run's table
if arguments.power:
    kinds = {}
    for cell, name, _ in top.instances:
        what = kind(cell, name)
        if what is None or what == "macro":
            continue
        kinds[name] = "clock network" if name in clock_cells else what
    watts = collections.Counter()
    with open(arguments.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in kinds:
                watts[kinds[fields[0]]] += float(fields[column])
                watts["the top's cells"] += float(fields[column])
    for key in ("the top's cells", "clock network", "hold buffer", "flop", "logic"):
        print("cell_census: power of %s %.3f mW" % (key + ("s" if key in ("hold buffer", "flop") else ""), watts[key] * 1000))

failures = []
if arguments.check_hold is not None and counts["hold buffers"] > arguments.check_hold:
    failures.append("hold buffers %d above %d" % (counts["hold buffers"], arguments.check_hold))
if arguments.check_hold_scan is not None and ends["scan only"] > arguments.check_hold_scan:
    failures.append("hold buffers ending only at scan inputs %d above %d" % (ends["scan only"], arguments.check_hold_scan))
if counts["INVxp33 cells"]:
    failures.append("%d INVxp33 cells, which layout keeps out with the other xp cells" % counts["INVxp33 cells"])
if ends["no load"]:
    failures.append("%d hold buffers reach no load" % ends["no load"])
print("cell_census: %s" % ("FAIL " + "; ".join(failures) if failures else "PASS"))
raise SystemExit(1 if failures else 0)

import argparse
import collections
import fnmatch
import re

import netlist

parser = argparse.ArgumentParser(description="cells of a routed netlist by kind, and where its hold buffers end")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", default=[], help="clock ports whose networks are counted")
parser.add_argument("--power", help="a sign-off run's power/instances.tsv, for the power of each kind")
parser.add_argument("--check-hold", type=int, help="fail above this many named hold buffers")
parser.add_argument("--check-hold-scan", type=int, help="fail above this many ending only at scan inputs")
parser.add_argument("--kept-out", action="append", default=[],
                    help="cell patterns that layout keeps out (globs, repeated or space-separated); fail on any cell of them")
parser.add_argument("--excepted", action="append", default=[],
                    help="kept-out patterns whose cells the flow places on purpose")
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


PARTITIONS = ("bin_slice", "droop_temp_sensor")


def is_standard(cell):
    return cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))


def is_memory(name):
    cell = instances[name][0]
    return not is_standard(cell) and cell not in PARTITIONS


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
        elif is_memory(load):
            found.add("memory")
        else:
            found.add("data")
    return found


def kind(cell, name):
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return None
    if not is_standard(cell):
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

ENDING_LABELS = {
    frozenset(): "no load",
    frozenset({"scan"}): "scan only",
    frozenset({"data"}): "data only",
    frozenset({"scan", "data"}): "scan and data",
    frozenset({"memory"}): "memory only",
    frozenset({"memory", "data"}): "memory and data",
    frozenset({"memory", "scan"}): "memory and scan",
    frozenset({"memory", "scan", "data"}): "memory, scan and data",
}
ends = collections.Counter()
for cell, name, _ in top.instances:
    if kind(cell, name) != "hold buffer":
        continue
    ends[ENDING_LABELS[frozenset(endings(name))]] += 1

# cells of the kept-out list, those placed on purpose counted apart
kept_out = [pattern for value in arguments.kept_out for pattern in value.split()]
excepted = [pattern for value in arguments.excepted for pattern in value.split()]
kept_out_cells = collections.Counter()
excepted_cells = collections.Counter()
for cell, name, _ in top.instances:
    what = kind(cell, name)
    if what is None or what == "macro":
        continue
    if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in kept_out):
        continue
    family = next((pattern for pattern in excepted if fnmatch.fnmatchcase(cell, pattern)), None)
    if family:
        excepted_cells[family] += 1
    else:
        kept_out_cells[cell] += 1

for key in ("cells", "flops", "clock gates", "clock buffers", "hold buffers", "HB and DLY cells", "INVxp33 cells"):
    print("cell_census: %s %d" % (key, counts[key]))
for key in ("scan only", "data only", "scan and data", "no load",
            "memory only", "memory and data", "memory and scan", "memory, scan and data"):
    print("cell_census: hold buffers ending at %s %d" % (key, ends[key]))
if kept_out:
    print("cell_census: kept-out cells %d" % sum(kept_out_cells.values()))
    for cell in sorted(kept_out_cells):
        print("cell_census: kept-out %s %d" % (cell, kept_out_cells[cell]))
    for family in excepted:
        print("cell_census: kept-out but placed on purpose %s %d" % (family, excepted_cells[family]))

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
if kept_out_cells:
    failures.append("%d cells that layout keeps out (%s)" % (sum(kept_out_cells.values()),
                    ", ".join("%s %d" % (cell, kept_out_cells[cell]) for cell in sorted(kept_out_cells))))
if ends["no load"]:
    failures.append("%d hold buffers reach no load" % ends["no load"])
print("cell_census: %s" % ("FAIL " + "; ".join(failures) if failures else "PASS"))
raise SystemExit(1 if failures else 0)

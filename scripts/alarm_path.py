import argparse
import collections
import fnmatch
import os

import netlist

parser = argparse.ArgumentParser(description="registers between the sensor's alarm pin and the sens_alarm port")
parser.add_argument("--design", required=True, help="a Verilog netlist or a DEF of the top")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--sensor", default="u_sensor")
parser.add_argument("--pin", default="alarm")
parser.add_argument("--port", default="sens_alarm")
parser.add_argument("--clock", default="clk")
parser.add_argument("--flops", type=int, default=2)
parser.add_argument("--hold-registers", default=None,
                    help="pattern of registers that may lengthen a path, such as an alarm hold's count")
arguments = parser.parse_args()

top, modules = netlist.read_design(arguments.design)
used = {cell for cell, _, _ in top.instances}
cells = netlist.read_liberty(arguments.lib, used)
missing = sorted(used - set(cells))
if missing:
    raise SystemExit("alarm_path: FAIL no Liberty view of %s" % ", ".join(missing[:5]))
graph = netlist.Graph(top, cells)
print("alarm_path: %s, %d instances" % (arguments.design, len(top.instances)))


def kind(cell):
    library = cells[cell]
    groups = {group["kind"] for group in library.groups}
    if "ff" in groups:
        return "flop"
    if groups:
        return "latch or gate"
    outputs = [pin for pin, direction in library.pins.items() if direction == "output"]
    if outputs and all(pin in library.functions for pin in outputs):
        return "logic"
    return "macro"


def data_pins(cell):
    """a flop's functional data inputs: not its clock, nor the scan input and enable"""
    library = cells[cell]
    clocks = {group.get("clocked_on", "").strip("!() ") for group in library.groups}
    return {pin for pin, direction in library.pins.items()
            if direction == "input" and pin not in clocks and pin not in ("SI", "SE")}


def outputs(instance):
    cell = graph.cell(instance)
    return [net for pin, net in graph.pins[instance][1].items() if cells[cell].direction(pin) == "output"]


start = graph.net(arguments.sensor, arguments.pin)
if start is None:
    raise SystemExit("alarm_path: FAIL %s/%s is not connected" % (arguments.sensor, arguments.pin))
port = graph.find(arguments.port)

# every path from the pin, with the flops and other sequential elements met on the way;
# counts stop at one past the target, which is enough to tell a wrong path
limit = arguments.flops + 1


def is_hold(instance):
    return arguments.hold_registers is not None and fnmatch.fnmatchcase(instance.replace("\\", ""), arguments.hold_registers)


seen = set()
queue = collections.deque([(start, 0, 0, False, ())])
reached = collections.defaultdict(set)
while queue:
    net, flops, others, held, members = queue.popleft()
    state = (net, flops, others, held)
    if state in seen:
        continue
    seen.add(state)
    if net == port:
        reached[(flops, others, held)].add(members)
    for instance, pin in graph.loads.get(net, []):
        if instance == "port" or instance == arguments.sensor:
            continue
        cell = graph.cell(instance)
        what = kind(cell)
        if what == "flop":
            if pin not in data_pins(cell):
                continue
            step = (min(flops + 1, limit), others, held or is_hold(instance),
                    members + (instance,) if flops < limit else members)
        elif what == "logic":
            step = (flops, others, held, members)
        else:
            step = (flops, 1, held, members + ("%s (%s)" % (instance, what),))
        for output in outputs(instance):
            queue.append((output,) + step)

if not reached:
    raise SystemExit("alarm_path: FAIL %s/%s does not reach %s" % (arguments.sensor, arguments.pin, arguments.port))

# every path holds exactly the stated flops, or more only through a hold
# register, and the shortest holds exactly the stated flops
failures = 0
for (flops, others, held), paths in sorted(reached.items()):
    example = sorted(paths)[0]
    count = "%d%s flop%s" % (flops, " or more" if flops == limit else "", "" if flops == 1 else "s")
    extra = ", with a latch, clock gate or macro" if others else ""
    through = ", through a hold register" if held else ""
    print("alarm_path: paths through %s%s%s, such as %s" % (count, extra, through, " -> ".join(example)))
    if others or flops < arguments.flops or (flops > arguments.flops and not held):
        failures += 1
if not any(flops == arguments.flops and not others for flops, others, _ in reached):
    print("alarm_path: no path through exactly %d flops" % arguments.flops)
    failures += 1

# each flop on the way takes the rising edge of the clock port
flops_on_paths = sorted({member for paths in reached.values() for path in paths for member in path if member in graph.pins})
for instance in flops_on_paths:
    cell = graph.cell(instance)
    if kind(cell) != "flop":
        continue
    clock_pin = [group["clocked_on"] for group in cells[cell].groups if group["kind"] == "ff"][0]
    inverted = clock_pin.startswith("!")
    net = graph.net(instance, clock_pin.strip("!() "))
    source = None
    for _ in range(64):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver, driver_pin = drivers[0]
        if driver == "port":
            source = driver_pin
            break
        driver_cell = cells[graph.cell(driver)]
        inputs = [pin for pin, direction in driver_cell.pins.items() if direction == "input"]
        function = driver_cell.functions.get(driver_pin, "")
        if len(inputs) != 1 or function.replace("(", "").replace(")", "").strip() not in (inputs[0], "!" + inputs[0]):
            break
        inverted ^= function.replace("(", "").strip().startswith("!")
        net = graph.net(driver, inputs[0])
    edge = "falling" if inverted else "rising"
    print("alarm_path: %s takes the %s edge of %s" % (instance, edge, source or "an unknown clock"))
    if source != arguments.clock or inverted:
        failures += 1

if failures:
    print("alarm_path: FAIL")
    raise SystemExit(1)
print("alarm_path: PASS, an alarm on the pin in the cycle after edge n reaches %s after edge n + %d and is sampled at edge n + %d"
      % (arguments.port, arguments.flops, arguments.flops + 1))

import argparse
import collections
import os
import random
import re

import netlist

parser = argparse.ArgumentParser(description="scan chains of a netlist, and a bench that shifts a pattern through each")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then those of its blocks")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--source", action="append", default=[], help="further simulation sources: cell models, memories")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--clock", action="append", default=[], help="CHAIN=PORT, the clock of a chain other than clk")
parser.add_argument("--expect", help="the planned chain table, which every chain must match in clock, length, "
                    "inversion and parts; --clock is then not read")
parser.add_argument("--margin", type=int, default=128)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# a DEF is read for its connections and written out as Verilog for the simulator
os.makedirs(arguments.out, exist_ok=True)
modules = {}
simulated = []
for path in arguments.netlist:
    if path.endswith(".def"):
        module = netlist.read_def(path)
        modules[module.name] = module
        simulated.append(os.path.join(arguments.out, module.name + ".v"))
    else:
        modules.update(netlist.read_netlist(path))
        simulated.append(path)
used = {cell for module in modules.values() for cell, _, _ in module.instances}
cells = netlist.read_liberty(arguments.lib, used)
for name, module in modules.items():
    # a block's own netlist stands in for its Liberty view
    block = netlist.LibertyCell(name)
    for port, direction in module.directions.items():
        block.pins[port] = direction
    cells[name] = block


def evaluate(text, values):
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {}, dict(values)))


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None"""
    library = cells.get(cell)
    if library is None or library.groups:
        return None
    inputs = [pin for pin, direction in library.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in library.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in library.functions:
        return None
    function = library.functions[outputs[0]]
    low = evaluate(function, {inputs[0]: False})
    high = evaluate(function, {inputs[0]: True})
    if low == high:
        return None
    return ("buffer" if high else "inverter"), outputs[0]


def scan_flop_inverts(cell):
    """whether a scan flop's output shows its scan input inverted, or None for no scan flop"""
    library = cells.get(cell)
    if library is None or "SI" not in library.pins or "SE" not in library.pins:
        return None
    flops = [group for group in library.groups if group["kind"] == "ff"]
    outputs = [pin for pin, direction in library.pins.items() if direction == "output"]
    if len(flops) != 1 or len(outputs) != 1:
        return None
    state, inverse = [name.strip() for name in flops[0]["names"].split(",")]
    results = set()
    for scan_in in (False, True):
        values = {pin: False for pin in library.pins}
        values.update(SE=True, SI=scan_in)
        next_state = evaluate(flops[0]["next_state"], values)
        shown = evaluate(library.functions[outputs[0]], {state: next_state, inverse: not next_state})
        results.add(shown != scan_in)
    if len(results) != 1:
        return None
    return results.pop()


graphs = {name: netlist.Graph(module, cells) for name, module in modules.items()}
widths = {name: {port: len(module.bits(port)) for port in module.ports} for name, module in modules.items()}
for path, copy in zip(arguments.netlist, simulated):
    if path.endswith(".def"):
        netlist.write_verilog(netlist.read_def(path), copy, widths)


clocks = {int(item.split("=")[0]): item.split("=")[1] for item in arguments.clock}

Chain = collections.namedtuple("Chain", "length inverted members parts clock")
UNTRACED = Chain(0, False, [], [], None)
PART = re.compile(r"(top|[^\s/:]+/\d+):(\d+)")


def read_plan(path):
    """the planned chains by number, and what in the table could not be read"""
    plan = {}
    problems = []
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        return plan, ["the planned chain table can't be read: %s" % error]
    for number, row in enumerate(rows, 1):
        fields = row.split()
        if not fields or fields[0].startswith("#"):
            continue
        parts = [PART.fullmatch(field) for field in fields[4:]]
        if (len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("yes", "no")
                or not all(parts)):
            problems.append("line %d of the planned chain table can't be read: %s" % (number, row.strip()))
            continue
        index = int(fields[0])
        parts = [(part.group(1), int(part.group(2))) for part in parts]
        if sum(count for _, count in parts) != int(fields[2]):
            problems.append("line %d of the planned chain table: the parts of chain %d add up to %d flops, not %s" % (
                number, index, sum(count for _, count in parts), fields[2]))
            continue
        if index in plan:
            problems.append("line %d of the planned chain table plans chain %d a second time" % (number, index))
            continue
        plan[index] = Chain(int(fields[2]), fields[3] == "yes", [], parts, fields[1])
    return plan, problems


def describe(chain):
    return "%s, %d flops" % (" ".join("%s:%d" % part for part in chain.parts), chain.length)


def compare(index, planned, traced):
    """the ways in which a traced chain differs from its planned one"""
    name = "%s chain %d" % (arguments.top, index)
    if traced is None:
        return ["%s is off the plan: planned %s on %s, and the chain could not be traced" % (
            name, describe(planned), planned.clock)]
    differences = []
    if traced.clock != planned.clock:
        differences.append("%s is off the plan in its clock: planned %s, the netlist clocks it from %s" % (
            name, planned.clock, traced.clock))
    if traced.length != planned.length:
        differences.append("%s is off the plan in its length: planned %d flops, the netlist holds %d" % (
            name, planned.length, traced.length))
    if traced.inverted != planned.inverted:
        differences.append("%s is off the plan in its inversion: planned %s, the netlist holds %s" % (
            name, *["an inverting chain" if inverted else "a chain that does not invert"
                    for inverted in (planned.inverted, traced.inverted)]))
    if traced.parts != planned.parts:
        differences.append("%s is off the plan in its parts: planned %s, the netlist holds %s" % (
            name, " ".join("%s:%d" % part for part in planned.parts), " ".join("%s:%d" % part for part in traced.parts)))
    return differences


def clock_source(graph, instance, pin):
    """the port that clocks a pin, back through buffers, inverters and clock gates"""
    net = graph.net(instance, pin)
    for _ in range(100):
        drivers = graph.drivers.get(net, []) if net else []
        if len(drivers) != 1:
            return "no single driver"
        driver, driver_pin = drivers[0]
        if driver == "port":
            return driver_pin
        cell = graph.cell(driver)
        kind = buffer_kind(cell)
        gate = [name for (name, key), value in cells[cell].attributes.items()
                if key == "clock_gate_clock_pin" and value == "true"]
        if kind:
            source = [name for name, direction in cells[cell].pins.items() if direction == "input"][0]
        elif gate:
            source = gate[0]
        else:
            return "%s/%s" % (driver, driver_pin)
        net = graph.net(driver, source)
    return "a loop"


def trace(module_name, chain, clock):
    """flops, inversion, members and parts of chain number `chain` inside a module, all on one clock,
    which the first flop or block sets when none is given"""
    graph = graphs[module_name]
    module = modules[module_name]
    start = "scan_in[%d]" % chain
    if start not in module.bits("scan_in"):
        raise ValueError("%s has no port %s" % (module_name, start))
    net = graph.find(start)
    length = 0
    inverted = False
    members = []
    parts = []
    visited = set()
    while True:
        if net in visited:
            raise ValueError("chain %d of %s loops after %d flops" % (chain, module_name, length))
        visited.add(net)
        hops = hops_from(graph, net, False)
        if len(hops) != 1:
            where = "scan_in[%d]" % chain if not members else members[-1]
            detail = "splits into %d branches" % len(hops) if hops else "reaches no further scan input"
            raise ValueError("chain %d of %s: %s after %d flops (last %s)%s" % (
                chain, module_name, detail, length, where, unstitched(graph, chain)))
        kind, target, inversion = hops[0]
        inverted ^= inversion
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                raise ValueError("chain %d of %s ends on %s" % (chain, module_name, target))
            if length == 0:
                raise ValueError("chain %d of %s holds no flop" % (chain, module_name))
            return Chain(length, inverted, members, parts, clock)
        if kind == "flop":
            clock_pin = [group["clocked_on"] for group in cells[graph.cell(target)].groups][0]
            source = clock_source(graph, target, clock_pin)
            clock = clock or source
            if source != clock:
                raise ValueError("chain %d of %s: %s is clocked from %s, not %s" % (chain, module_name, target, source, clock))
            length += 1
            inverted ^= scan_flop_inverts(graph.cell(target))
            members.append(target)
            if parts and parts[-1][0] == "top":
                parts[-1] = ("top", parts[-1][1] + 1)
            else:
                parts.append(("top", 1))
            output = [pin for pin, direction in cells[graph.cell(target)].pins.items() if direction == "output"][0]
            net = graph.net(target, output)
        else:
            instance, inner = target
            source = clock_source(graph, instance, "clk")
            clock = clock or source
            if source != clock:
                raise ValueError("chain %d of %s: %s is clocked from %s, not %s" % (chain, module_name, instance, source, clock))
            inner_chain = block_chains[graph.cell(instance)][inner]
            length += inner_chain.length
            inverted ^= inner_chain.inverted
            members.append("%s/%d (%d flops)" % (instance, inner, inner_chain.length))
            parts.append(("%s/%d" % (instance, inner), inner_chain.length))
            net = graph.net(instance, "scan_out[%d]" % inner)
        if net is None:
            raise ValueError("chain %d of %s: the output of %s is unconnected" % (chain, module_name, members[-1]))


def unstitched(graph, chain):
    net = graph.find("scan_out[%d]" % chain)
    drivers = graph.drivers.get(net, [])
    constant = net.startswith("1'b")
    # back through buffers and inverters to a tie cell
    while len(drivers) == 1 and drivers[0][0] != "port" and not constant:
        driver, pin = drivers[0]
        cell = graph.cell(driver)
        constant = cells[cell].functions.get(pin, "").strip() in ("0", "1")
        kind = buffer_kind(cell)
        if not kind:
            break
        source = [name for name, direction in cells[cell].pins.items() if direction == "input"][0]
        net = graph.net(driver, source)
        constant = constant or net is None or net.startswith("1'b")
        drivers = graph.drivers.get(net, []) if net else []
    if constant:
        return ", and scan_out[%d] is tied to a constant: the chain is not stitched" % chain
    if not drivers:
        return ", and scan_out[%d] has no driver: the chain is not stitched" % chain
    return ""


def hops_from(graph, net, inversion):
    hops = []
    for instance, pin in graph.loads.get(net, []):
        if instance == "port":
            if pin.startswith("scan_out["):
                hops.append(("port", pin, inversion))
            continue
        cell = graph.cell(instance)
        if pin == "SI" and scan_flop_inverts(cell) is not None:
            hops.append(("flop", instance, inversion))
            continue
        if cell in block_chains and re.fullmatch(r"scan_in\[\d+\]", pin):
            hops.append(("block", (instance, int(pin[8:-1])), inversion))
            continue
        kind = buffer_kind(cell)
        if kind:
            output = graph.net(instance, kind[1])
            if output is not None:
                hops += hops_from(graph, output, inversion ^ (kind[0] == "inverter"))
    return hops


# chains of the blocks first, then the top's
block_chains = {}
for name in modules:
    if name == arguments.top:
        continue
    module = modules[name]
    count = len(module.bits("scan_in")) if "scan_in" in module.directions else 0
    block_chains[name] = {index: trace(name, index, "clk") for index in range(count)}
    for index, chain in block_chains[name].items():
        print("scan_bench: %s chain %d holds %d flops%s" % (name, index, chain.length, ", inverted" if chain.inverted else ""))

# with a plan, each chain takes the clock of its first flop and is held
# against the plan's afterwards
plan, failures = read_plan(arguments.expect) if arguments.expect else ({}, [])
top = modules[arguments.top]
chains = []
for index in range(arguments.chains):
    try:
        chains.append(trace(arguments.top, index, None if arguments.expect else clocks.get(index, "clk")))
    except ValueError as error:
        failures.append(str(error))
        chains.append(None)
for index, chain in enumerate(chains):
    if chain:
        print("scan_bench: %s chain %d holds %d flops%s, on %s" % (
            arguments.top, index, chain.length, ", inverted" if chain.inverted else "", chain.clock))

# planned against traced
if arguments.expect:
    for index in sorted(set(plan) - set(range(arguments.chains))):
        failures.append("the planned chain table holds chain %d, and %s has chains 0 to %d" % (
            index, arguments.top, arguments.chains - 1))
    for index, chain in enumerate(chains):
        if index not in plan:
            failures.append("%s chain %d is missing from the planned chain table" % (arguments.top, index))
            continue
        differences = compare(index, plan[index], chain)
        failures += differences
        if not differences:
            print("scan_bench: %s chain %d matches the plan: %s" % (arguments.top, index, describe(chain)))
for failure in failures:
    print("scan_bench: FAIL %s" % failure)
if not any(chains):
    raise SystemExit(1)

# the bench, with the chains that were traced; the others are held at 0
chains = [chain or UNTRACED for chain in chains]
random.seed(arguments.seed)
cycles = max(chain.length for chain in chains) + arguments.margin
patterns = [random.getrandbits(cycles) for _ in chains]
lines = ["// written by scripts/scan_bench.py from %s; do not edit" % arguments.netlist[0], "`timescale 1ns/1ps", "",
         "module scan_shift_tb;", "",
         "  localparam int CHAINS = %d;" % len(chains),
         "  localparam int CYCLES = %d;" % cycles, "",
         "  logic shift_clk = 1'b0;",
         "  logic [CHAINS-1:0] scan_in = '0;",
         "  wire [CHAINS-1:0] scan_out;",
         "  logic [CYCLES-1:0] pattern [CHAINS];",
         "  int length [CHAINS];",
         "  logic inverted [CHAINS];",
         "  int checked [CHAINS];",
         "  int mismatches [CHAINS];",
         "  int errors = 0;", "",
         "  %s dut (" % arguments.top]
connections = []
for port in top.ports:
    direction = top.directions[port]
    width = len(top.bits(port))
    if port == "scan_in":
        value = "scan_in"
    elif port == "scan_out":
        value = "scan_out"
    elif direction == "output":
        value = ""
    elif port == "scan_en":
        value = "1'b1"
    elif port == "clk" or port.endswith("_clk"):
        # every domain shifts on the one shift clock
        value = "shift_clk"
    elif re.search(r"(^|_)rst_n$", port):
        value = "{%d{1'b1}}" % width
    else:
        value = "{%d{1'b0}}" % width
    connections.append("    .%s(%s)" % (port, value))
lines.append(",\n".join(connections))
lines += ["  );", "", "  initial begin"]
for index, chain in enumerate(chains):
    lines.append("    pattern[%d] = %d'h%x;" % (index, cycles, patterns[index]))
    lines.append("    length[%d] = %d;" % (index, chain.length))
    lines.append("    inverted[%d] = 1'b%d;" % (index, chain.inverted))
lines += [
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      checked[chain] = 0;",
    "      mismatches[chain] = 0;",
    "    end",
    "",
    "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = length[chain] > 0 && pattern[chain][cycle];",
    "      #5 shift_clk = 1'b1;",
    "      #5 shift_clk = 1'b0;",
    "",
    "      // after edge m the last flop shows the bit shifted in at edge m - length + 1",
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        if (length[chain] > 0 && cycle >= length[chain] - 1) begin",
    "          checked[chain]++;",
    "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin",
    "            mismatches[chain]++;",
    "            if (mismatches[chain] <= 3)",
    "              $display(\"chain %0d edge %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
    "                       pattern[chain][cycle - length[chain] + 1] ^ inverted[chain]);",
    "          end",
    "        end",
    "      end",
    "    end",
    "",
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      if (length[chain] == 0) begin",
    "        $display(\"scan chain %0d: not traced, not shifted\", chain);",
    "        errors++;",
    "        continue;",
    "      end",
    "      $display(\"scan chain %0d: %0d flops%s, %0d bits checked, %0d mismatches\", chain, length[chain],",
    "               inverted[chain] ? \", inverted\" : \"\", checked[chain], mismatches[chain]);",
    "      if (mismatches[chain] != 0 || checked[chain] < %d) errors++;" % (arguments.margin + 1),
    "    end",
    "    if (errors != 0) $display(\"SCAN FAIL\");",
    "    else $display(\"SCAN PASS\");",
    "    $finish;",
    "  end",
    "",
    "endmodule",
    ""]

bench = os.path.join(arguments.out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines))
with open(os.path.join(arguments.out, "scan_shift.f"), "w") as handle:
    handle.write("\n".join(arguments.source + simulated[::-1] + [bench]) + "\n")
with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
    for index, chain in enumerate(chains):
        handle.write("chain %d: %d flops%s%s\n" % (
            index, chain.length, ", inverted" if chain.inverted else "", ", on %s" % chain.clock if chain.clock else ""))
        handle.writelines("  %s\n" % member for member in chain.members)
print("scan_bench: %d chains, %d shift cycles, bench in %s" % (len(chains), cycles, bench))
if failures:
    raise SystemExit(1)

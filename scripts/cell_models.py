import argparse
import re

import netlist

parser = argparse.ArgumentParser(description="simulation models of the cells that netlists use, from their Liberty functions")
parser.add_argument("--out", required=True)
parser.add_argument("--netlist", action="append", default=[])
parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere, such as memories")
parser.add_argument("libs", nargs="+")
arguments = parser.parse_args()

used = set()
defined = set()
for path in arguments.netlist:
    for module in netlist.read_design(path)[1].values():
        defined.add(module.name)
        used |= {cell for cell, _, _ in module.instances}
used -= defined | set(arguments.skip)
cells = netlist.read_liberty(arguments.libs, used)
missing = sorted(used - set(cells))
if missing:
    raise SystemExit("cell_models: no Liberty cell for %s" % ", ".join(missing))


def expression(text):
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    out = []
    previous = None
    for item in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|\S", text):
        if item == "!":
            out.append("~")
        elif item == "*":
            out.append("&")
        elif item == "+":
            out.append("|")
        elif item in "&|^()":
            out.append(item)
        elif re.match(r"[A-Za-z_]", item):
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous == ")"):
                raise SystemExit("cell_models: implied AND in %r" % text)
            out.append(item)
        else:
            raise SystemExit("cell_models: cannot read function %r" % text)
        previous = item
    return " ".join(out).replace("~ ", "~")


def edge(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return "posedge " + text
    if re.fullmatch(r"!\s*\w+", text):
        return "negedge " + text[1:].strip()
    raise SystemExit("cell_models: clock %r" % text)


lines = ["// written by scripts/cell_models.py from the kit's Liberty functions; do not edit", "`timescale 1ns/1ps", ""]
for name in sorted(cells):
    cell = cells[name]
    pins = sorted(pin for pin, direction in cell.pins.items() if direction in ("input", "output"))
    lines.append("module %s (%s);" % (name, ", ".join(pins)))
    for pin in pins:
        lines.append("  %s %s;" % (cell.pins[pin], pin))
    internal = set()
    for group in cell.groups:
        if group["kind"] == "ff":
            state, inverse = [item.strip() for item in group["names"].split(",")]
            if any(key in group for key in ("clear", "preset")):
                raise SystemExit("cell_models: %s has an asynchronous clear or preset" % name)
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            # an edge to or from an unknown clock leaves the state unknown, so that a gate left
            # unknown in shift is seen
            clock = edge(group["clocked_on"])
            lines.append("  always @(%s) %s <= %s === 1'b%d ? %s : 1'bx;" % (
                clock, state, clock.split()[1], clock.startswith("posedge"), expression(group["next_state"])))
            internal |= {state, inverse}
        elif group["kind"] == "latch":
            state, inverse = [item.strip() for item in group["names"].split(",")]
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            lines.append("  always @* if (%s) %s <= %s;" % (expression(group["enable"]), state, expression(group["data_in"])))
            internal |= {state, inverse}
        elif group["kind"] == "statetable":
            style = cell.attributes.get((None, "clock_gating_integrated_cell"))
            if style != "latch_posedge_precontrol":
                raise SystemExit("cell_models: %s has a state table of kind %s" % (name, style))
            role = {key: pin for (pin, key), value in cell.attributes.items() if value == "true"}
            state = [pin for pin, direction in cell.pins.items() if direction == "internal"][0]
            # a gate for rising edges: the enable passes while the clock is low
            lines.append("  reg %s;" % state)
            lines.append("  always @* if (!%s) %s <= %s | %s;" % (
                role["clock_gate_clock_pin"], state, role["clock_gate_enable_pin"], role["clock_gate_test_pin"]))
            internal.add(state)
    for pin in pins:
        if cell.pins[pin] != "output":
            continue
        if pin not in cell.functions:
            raise SystemExit("cell_models: %s/%s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(cell.functions[pin])))
    lines.append("endmodule")
    lines.append("")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines))
print("cell_models: %d cells written to %s" % (len(cells), arguments.out))

#!/usr/bin/env python3
"""List the registers whose next-state logic differs between two synthesized
netlists of the same top, within the named instance scopes.

Gate and net names change from one synthesis run to the next, so each
register's D input is compared by the structure of its fan-in cone: cell
masters and pins down to register outputs, ports and constants.
"""

import argparse
import hashlib
import re
import sys

REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    body = text[text.find(";", module) + 1:]
    cells = {}
    driver = {}
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = clean(name)
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    assigns = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        assigns[clean(left)] = clean(right)
    return cells, driver, assigns


def function(master):
    """a cell's logic function, without its drive strength and threshold voltage,
    which synthesis picks by load"""
    match = re.match(r"^([A-Z0-9]+?)x[p0-9]+_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def group(master, pin):
    """the inputs that a cell's function treats alike: all of a simple gate's,
    and each numbered group of a compound gate's"""
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d", function(master)):
        return "in"
    return pin.rstrip("0123456789")


def base_name(register):
    """a register's name without the cell type that synthesis appends"""
    return register.split("$")[0]


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


class Cones:
    def __init__(self, path):
        self.cells, self.driver, self.assigns = read_netlist(path)
        self.memo = {}

    def signature(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        if depth > 200:
            sys.exit(f"changed_registers: cone of {net} deeper than 200 gates")
        if net in self.assigns and net not in self.driver:
            result = self.signature(self.assigns[net], depth + 1)
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
            result = "const:" + net
        elif net not in self.driver:
            result = "port:" + net
        else:
            cell, pin = self.driver[net]
            master, connections = self.cells[cell]
            if is_register(master):
                result = f"reg:{base_name(cell)}.{pin}"
            elif master.startswith(("BUF", "HB")):
                result = self.signature(connections["A"], depth + 1)
            else:
                parts = [function(master), pin] + sorted(
                    f"{group(master, p)}={self.signature(n, depth + 1)}"
                    for p, n in connections.items() if p not in OUTPUT_PINS)
                result = "gate:" + hashlib.sha256("|".join(parts).encode()).hexdigest()[:20]
        self.memo[net] = result
        return result

    def registers(self, scopes):
        found = {}
        for name, (master, connections) in self.cells.items():
            if is_register(master) and name.startswith(tuple(s + "." for s in scopes)):
                data = connections.get("D")
                found[name] = self.signature(data) if data else "no D"
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = Cones(args.before).registers(args.scope)
    after = Cones(args.after).registers(args.scope)
    if not before or not after:
        sys.exit("changed_registers: no register found in the scopes " + " ".join(args.scope))

    # a register whose cell type synthesis now names differently keeps its
    # place and is renamed
    before_by_base = {base_name(name): name for name in before}
    changed = []
    renamed = []
    added = []
    for name in sorted(after):
        old = before.get(name) and name or before_by_base.get(base_name(name))
        if old is None:
            added.append(name)
        elif old != name:
            renamed.append((name, old))
        elif after[name] != before[name]:
            changed.append(name)
    kept = {name for name in after} | {old for name, old in renamed}
    removed = sorted(name for name in before if name not in kept)
    print(f"changed_registers: {len(after)} registers in scope, {len(changed)} changed, "
          f"{len(renamed)} renamed, {len(added)} new, {len(removed)} gone")
    for name, old in renamed:
        print(f"changed_registers: renamed {old} to {name}")
    for name in added:
        print(f"changed_registers: new {name}")
    for name in removed:
        print(f"changed_registers: gone {name}")
    if removed:
        sys.exit("changed_registers: registers of the routed top are gone from the new netlist")
    if not changed and not renamed and not added:
        sys.exit("changed_registers: the two netlists do not differ in scope")
    with open(args.out, "w") as handle:
        for name in changed:
            handle.write(name + "\n")
        for name, old in renamed:
            handle.write(f"{name} {old}\n")

if __name__ == "__main__":
    main()

# deliberate test bug: plants one fault (--fault) in a top segment of a scan
# chain in a copy of the top's Verilog netlist, so that make scan-sim-top is
# seen to fail on it
import argparse
import re

parser = argparse.ArgumentParser(description="a copy of the top's netlist with one scan chain fault")
parser.add_argument("--fault", required=True, choices=["broken_link", "wrong_length"])
parser.add_argument("--chains", required=True, help="chains.txt of scripts/scan_bench.py on the same netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# chain headers, then one member a line: a top flop, or a block's chain
chains = []
with open(arguments.chains) as handle:
    for line in handle:
        if line.startswith("chain "):
            chains.append((int(line.split()[1].rstrip(":")), []))
        elif line.strip():
            chains[-1][1].append(line.strip())
BLOCK = re.compile(r"\S+/\d+ \(\d+ flops\)")


def segments(members):
    """runs of top flops, each with whether a block's chain comes before it"""
    runs = []
    run = []
    behind_block = False
    for member in members:
        if BLOCK.fullmatch(member):
            if run:
                runs.append((behind_block, run))
            run = []
            behind_block = True
        else:
            run.append(member)
    if run:
        runs.append((behind_block, run))
    return runs


# three top flops in a row, so that the middle one has a top flop either side
runs = [(index, behind, run) for index, members in chains for behind, run in segments(members) if len(run) >= 3]
alone = {index for index, members in chains if not any(BLOCK.fullmatch(member) for member in members)}
places = [place for place in runs if place[1]] or [place for place in runs if place[0] in alone]
if not places:
    raise SystemExit("scan_chain: no chain in %s holds three top flops in a row behind a block or alone" % arguments.chains)
chain, behind, run = places[0]
before, flop, after = run[0], run[1], run[2]

with open(arguments.netlist) as handle:
    text = handle.read()


def scan_input(instance):
    """the span of an instance's SI connection in the text"""
    name = re.escape(instance)
    found = list(re.finditer(r"^\s*[\w$]+\s+(?:\\%s\s+|%s\s*)\(" % (name, name), text, re.M))
    if len(found) != 1:
        raise SystemExit("scan_chain: %s holds %d instances named %s" % (arguments.netlist, len(found), instance))
    end = text.index(");", found[0].end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, found[0].end(), end)
    if not pin:
        raise SystemExit("scan_chain: %s has no SI connection in %s" % (instance, arguments.netlist))
    return pin.span(1)


where = "chain %d's %s" % (chain, "segment behind its block" if behind else "top flops")
start, end = scan_input(flop)
if arguments.fault == "broken_link":
    text = text[:start] + "1'b0" + text[end:]
    print("scan_chain: broken_link planted in %s: the scan input of %s tied to 0, cut from %s" % (where, flop, before))
else:
    # the successor takes the bypassed flop's scan input, which is tied off
    source = text[start:end]
    text = text[:start] + "1'b0" + text[end:]
    start, end = scan_input(after)
    text = text[:start] + source + text[end:]
    print("scan_chain: wrong_length planted in %s: %s bypassed, %s takes its scan input from %s" % (
        where, flop, after, before))

with open(arguments.out, "w") as handle:
    handle.write(text)

# deliberate test bug: a copy of the top's Verilog netlist in which
# sens_alarm's register no longer takes the register south of the halo, only
# the alarm hold's count, so that make alarm-path-top is seen to fail on it
import argparse
import re

parser = argparse.ArgumentParser(description="a copy of the top's netlist whose alarm reaches sens_alarm only through the hold")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--near", default="u_sensor_if.alarm_near")
parser.add_argument("--port_register", default="u_sensor_if.sens_alarm")
parser.add_argument("--hold", default="u_sensor_if.alarm_hold")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

CELL = re.compile(r"\n(\s*)(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}

cells = {}
drivers = {}
for match in CELL.finditer(text):
    name = match.group(3).lstrip("\\").strip()
    pins = PIN.findall(match.group(4))
    cells[name] = (match, pins)
    for pin, net in pins:
        if pin in OUTPUTS:
            drivers[net.strip()] = name


def register(prefix):
    found = [name for name in cells if name.startswith(prefix)]
    if not found:
        raise SystemExit("alarm_path fault: no register %s in %s" % (prefix, arguments.netlist))
    return sorted(found)[0]


def output(name):
    return [net for pin, net in cells[name][1] if pin in ("QN", "Q")][0]


near = output(register(arguments.near))
hold = output(register(arguments.hold))
port_register = register(arguments.port_register)

# the gates of sens_alarm's next-state cone, up to registers
cone = []
queue = [net for pin, net in cells[port_register][1] if pin == "D"]
while queue:
    net = queue.pop()
    driver = drivers.get(net.strip())
    if driver is None or driver in cone or cells[driver][0].group(2).startswith(("DFF", "SDF")):
        continue
    cone.append(driver)
    queue += [net for pin, net in cells[driver][1] if pin not in OUTPUTS]

# the first gate of the cone that reads the near register takes the count
first = None
for name in cone:
    match = cells[name][0]
    body = match.group(4)
    new_body = re.sub(r"\(\s*%s\s*\)" % re.escape(near), "(%s)" % hold, body)
    if new_body != body and (first is None or match.start(4) < first[0]):
        first = (match.start(4), match.end(4), new_body, name)
if first is None:
    raise SystemExit("alarm_path fault: %s does not feed %s's cone" % (near, port_register))
start, end, body, gate = first
text = text[:start] + body + text[end:]
with open(arguments.out, "w") as handle:
    handle.write(text)
print("alarm_path fault: %s in %s's cone reads %s in place of %s" % (gate, port_register, hold, near))

# python3 tools/drop_outputs.py NETLIST COPY PORT..
# a copy of a flat netlist without the named outputs, for eqcheck against a
# reference that gatesyn ref wrote without them
import re
import sys

netlist, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
head, body = text.split(");", 1)
for port in ports:
    head = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", head, count=1)
    body = re.sub(r"\n\s*output\s*(\[[^\]]*\])?\s*%s\s*;" % re.escape(port), "", body, count=1)
    body = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % re.escape(port), "", body)
head = re.sub(r",\s*$", "", head)
open(copy, "w").write(head + ");" + body)

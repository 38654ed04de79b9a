#!/usr/bin/env python3
"""Copy a LEF with the first port rectangle of one pin moved east by one manufacturing grid step."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--step", type=float, default=0.001, help="um to move east")
args = parser.parse_args()

text = open(args.lef).read()
pattern = re.compile(r"(^\s*PIN %s\s*$.*?RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)" % re.escape(args.pin), re.M | re.S)
match = pattern.search(text)
if match is None:
    print("move_lef_pin: no port rectangle of pin %s in %s" % (args.pin, args.lef))
    sys.exit(1)
x1 = "%g" % (float(match.group(2)) + args.step)
x2 = "%g" % (float(match.group(4)) + args.step)
moved = text[:match.start(2)] + x1 + match.group(3) + x2 + text[match.end(4):]
open(args.out, "w").write(moved)
print("move_lef_pin: pin %s's first rectangle moved %g um east in %s" % (args.pin, args.step, args.out))

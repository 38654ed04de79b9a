#!/usr/bin/env python3
"""Copy a DEF with the first instance of one master moved by one placement site."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--master", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--step", type=int, default=54, help="DEF units to move east")
args = parser.parse_args()

text = open(args.layout).read()
pattern = re.compile(r"(^\s*- \S+ %s\b.*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))" % re.escape(args.master), re.M | re.S)
match = pattern.search(text)
if match is None:
    print("move_macro: no instance of %s in %s" % (args.master, args.layout))
    sys.exit(1)
moved = text[:match.start(2)] + str(int(match.group(2)) + args.step) + text[match.end(2):]
open(args.out, "w").write(moved)
print("move_macro: %s moved %d units east in %s" % (match.group(0).split()[1], args.step, args.out))

# deliberate test bug: takes one macro instance out of a copy of the top's
# GDS, so that make handoff-check is seen to fail on it
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="a copy of the top's GDS with one macro instance taken out")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
for instance in top.each_inst():
    if instance.cell.name == arguments.cell:
        print("handoff_gds: removed an instance of %s at %s" % (arguments.cell, instance.dcplx_trans))
        instance.delete()
        break
else:
    raise SystemExit("handoff_gds: %s holds no %s" % (arguments.top, arguments.cell))

# a new file in place of the old name, which may be a hard link to the
# hand-off's own copy
partial = os.path.splitext(arguments.out)[0] + ".part.gds"
layout.write(partial)
os.replace(partial, arguments.out)

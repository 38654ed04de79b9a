import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="the top's GDS as read back: its outline, the macros placed in it and their layout")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF of the top or of a macro, for its outline")
parser.add_argument("--instances", nargs="*", default=[], metavar="CELL=COUNT",
                    help="instances that the top cell must hold directly")
parser.add_argument("--empty", nargs="*", default=[], metavar="PATTERN",
                    help="cells whose layout is merged elsewhere and may be empty")
arguments = parser.parse_args()

failed = 0


def verdict(ok, detail):
    global failed
    print("handoff_check: %s %s %s" % (os.path.basename(arguments.gds), "PASS" if ok else "FAIL", detail))
    if not ok:
        failed += 1


def lef_sizes():
    sizes = {}
    for path in arguments.lef:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def close(box, size):
    return abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01


layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    print("handoff_check: %s FAIL unreadable: %s" % (os.path.basename(arguments.gds), str(error).splitlines()[0]))
    print("handoff_check: FAIL")
    sys.exit(1)
sizes = lef_sizes()

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    verdict(False, "top cells %s, only %s expected" % (tops, arguments.top))
    print("handoff_check: FAIL %d" % failed)
    sys.exit(1)
top = layout.cell(arguments.top)
outline = top.dbbox()
detail = "top %s %.2f x %.2f um" % (arguments.top, outline.width(), outline.height())
if arguments.top in sizes:
    verdict(close(outline, sizes[arguments.top]), "%s, LEF %.2f x %.2f um" % ((detail,) + sizes[arguments.top]))
else:
    verdict(outline.width() > 0, detail)

# instances placed directly in the top cell
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()
for pair in arguments.instances:
    name, _, expected = pair.partition("=")
    found = counts.get(name, 0)
    cell = layout.cell(name)
    if cell is None:
        verdict(False, "no cell %s" % name)
        continue
    box = cell.dbbox()
    shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    merged = not cell.is_empty() and shapes > 0
    allowed_empty = any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)
    detail = "%s instances: %d, expected %s" % (name, found, expected)
    ok = found == int(expected)
    if merged:
        detail += ", its layout %.2f x %.2f um on %d layers" % (box.width(), box.height(), shapes)
        if name in sizes:
            ok = ok and close(box, sizes[name])
            detail += " (LEF %.2f x %.2f um)" % sizes[name]
    else:
        detail += ", an empty cell" + (", merged at chip level" if allowed_empty else "")
        ok = ok and allowed_empty
    verdict(ok, detail)

# cells without layout anywhere in the hierarchy
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)]
verdict(not unexpected, "%d cells under the top, empty: %s%s" % (
    len(top.called_cells()), " ".join(empty) or "none",
    ", not allowed: " + " ".join(unexpected) if unexpected else ""))

if failed:
    print("handoff_check: FAIL %d" % failed)
    sys.exit(1)
print("handoff_check: PASS")

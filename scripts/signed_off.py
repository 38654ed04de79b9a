import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser(description="whether files are those that a whole sign-off run read")
parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
parser.add_argument("pairs", nargs="+", metavar="READ=FILE",
                    help="a path as the run read it, and the file that must have its content")
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if not os.path.exists(arguments.report):
    print("signed_off: FAIL %s is missing" % arguments.report)
    sys.exit(1)
with open(arguments.report) as report:
    run = json.load(report)
name = run.get("name", "?")
inputs = run.get("inputs", {})
if "not_run" not in run or run["not_run"]:
    print("signed_off: FAIL %s is not the report of a whole run, which runs every check" % arguments.report)
    sys.exit(1)
print("signed_off: %s sign-off verdict %s" % (name, run.get("verdict", "none")))

failed = 0
for pair in arguments.pairs:
    read, _, path = pair.partition("=")
    if read not in inputs:
        print("signed_off: FAIL %s did not read %s" % (name, read))
        failed += 1
    elif not os.path.exists(path):
        print("signed_off: FAIL %s is missing" % path)
        failed += 1
    elif sha256(path) != inputs[read]:
        print("signed_off: FAIL %s read %s %s, and %s is %s"
              % (name, read, inputs[read][:12], path, sha256(path)[:12]))
        failed += 1
    else:
        print("signed_off: %s read %s %s, as %s" % (name, read, inputs[read][:12], path))

if failed:
    print("signed_off: FAIL %d of %d files are not those that %s's sign-off read" % (failed, len(arguments.pairs), name))
    sys.exit(1)
print("signed_off: PASS %s's sign-off read all %d files" % (name, len(arguments.pairs)))

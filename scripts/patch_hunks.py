"""The parts of a unified diff on stdin that change the named files."""

import re
import sys

text = sys.stdin.read()
names = sys.argv[1:]
parts = re.split(r"(?m)^(?=diff )", text)
chosen = [part for part in parts if any(name in part.split("\n")[0] for name in names)]
if len(chosen) != len(names):
    sys.exit("error: %d of %d files found in the patch" % (len(chosen), len(names)))
sys.stdout.write("".join(chosen))

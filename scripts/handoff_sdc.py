#!/usr/bin/env python3
"""Hand-off SDC of one level, mode and corner from the constraints as the timer applied them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--reference", metavar="CLOCK=PIN", help="moves one clock's budgets to another register")
parser.add_argument("--scan-enables", metavar="FILE",
                    help="query of the scan flops' enables, then the pins that it finds, one a line")
parser.add_argument("applied")
parser.add_argument("out")
args = parser.parse_args()

with open(args.applied) as handle:
    text = handle.read()


def fail(reason):
    print(f"FAIL handoff_sdc {args.design} {args.mode} {args.corner}: {reason}")
    sys.exit(1)


# Nothing may point outside the file
for pattern, what in ((r"^\s*source\b", "a source command"), (r"::env\(", "an environment variable"),
                      (r"\b(at_mean_arrival|mean_clock_arrival)\b", "a call to the arrival helper")):
    if re.search(pattern, text, re.M):
        fail(f"the applied constraints still hold {what}")

# Derates on library cells
# The timer writes these in no fixed order, which would make the committed
# files differ from run to run. They are written in order where the first of
# them stood, a repeated one once. Two values for the same cell, side and delay
# would make the order matter, so that stops the script.
lines = text.split("\n")
derate = re.compile(r"^set_timing_derate (.*) (\S+) (\[get_lib_cells .*\])$")
derates = {}
first = None
kept = []
for line in lines:
    found = derate.match(line)
    if not found:
        kept.append(line)
        continue
    key = (found.group(1), found.group(3))
    if derates.setdefault(key, found.group(2)) != found.group(2):
        fail(f"two derates on {found.group(3)} {found.group(1)}: {derates[key]} and {found.group(2)}")
    if first is None:
        first = len(kept)
if first is not None:
    ordered = [f"set_timing_derate {options} {value} {cells}"
               for (options, cells), value in sorted(derates.items(), key=lambda item: (item[0][1], item[0][0]))]
    kept[first:first] = ordered
text = "\n".join(kept)

if args.reference:
    clock, pin = args.reference.split("=", 1)
    pattern = rf"(-clock \[get_clocks \{{{re.escape(clock)}\}}\].*?-reference_pin \[get_pins \{{)\S+(\}}\])"
    text, count = re.subn(pattern, lambda found: found.group(1) + pin + found.group(2), text)
    if not count:
        fail(f"{clock} has no reference pin to move")

# Scan enables
# Shift mode holds every scan flop's enable, which the timer writes one pin a
# line. These lines become one case on the query, where the query finds
# exactly the pins that they hold.
if args.scan_enables:
    with open(args.scan_enables) as handle:
        query, *found = handle.read().splitlines()
    found = set(found)
    case = re.compile(r"^set_case_analysis 1 \[get_pins \{(\S+)\}\]$")
    held = set()
    kept = []
    place = None
    for line in text.split("\n"):
        matched = case.match(line)
        if matched and matched.group(1).endswith("/SE"):
            held.add(matched.group(1))
            if place is None:
                place = len(kept)
            continue
        kept.append(line)
    if held:
        if held != found:
            fail(f"{len(held)} scan enables are held and the query finds {len(found)}, "
                 f"{len(held - found)} held outside the query and {len(found - held)} found but not held")
        kept[place:place] = [f"set_case_analysis 1 [{query}]"]
        text = "\n".join(kept)

# One reference register per clock
references = {}
for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]", text):
    references.setdefault(clock, set()).add(pin)
if not references:
    fail("no port delay counts from a reference pin, so the clock tree was not seen")
for clock, pins in sorted(references.items()):
    if len(pins) != 1:
        fail(f"{clock} counts from {len(pins)} reference pins: {' '.join(sorted(pins))}")

header = [
    f"# {args.design}, {args.mode} mode, {args.corner.upper()} corner: the project's constraints as applied",
    "# to the final layout, with every port budget counting from its clock's",
    "# arrival at the reference register below.",
]
header += [f"#   {clock}: {next(iter(pins))}" for clock, pins in sorted(references.items())]
with open(args.out, "w") as handle:
    handle.write("\n".join(header) + "\n" + text)

for clock, pins in sorted(references.items()):
    print(f"{args.design} {args.mode} {args.corner}: {clock} from {next(iter(pins))}")

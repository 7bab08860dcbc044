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

if args.reference:
    clock, pin = args.reference.split("=", 1)
    pattern = rf"(-clock \[get_clocks \{{{re.escape(clock)}\}}\].*?-reference_pin \[get_pins \{{)\S+(\}}\])"
    text, count = re.subn(pattern, lambda found: found.group(1) + pin + found.group(2), text)
    if not count:
        fail(f"{clock} has no reference pin to move")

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

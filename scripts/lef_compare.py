#!/usr/bin/env python3
"""Outline and pins of one macro in two LEF files, which must be equal."""
import argparse
import re
import sys


def read_macro(path, name):
    """SIZE, and each pin's direction, use and port shapes, of MACRO name."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SystemExit("FAIL lef_compare: cannot run: %s" % error)
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL lef_compare: cannot run: %s has no macro %s" % (path, name))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(.*?)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        keep = [line for line in lines if re.match(r"(DIRECTION|USE|LAYER|RECT|POLYGON|PORT|END)\b", line)]
        pins[pin.group(1)] = keep
    return (size.group(1) if size else None, origin.group(1) if origin else None, pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    size_a, origin_a, pins_a = read_macro(arguments.reference, arguments.macro)
    size_b, origin_b, pins_b = read_macro(arguments.candidate, arguments.macro)
    lines = ["%s: %s against %s" % (arguments.macro, arguments.candidate, arguments.reference)]
    failed = []
    lines.append("size: %s / %s" % (size_a, size_b))
    if size_a != size_b or origin_a != origin_b:
        failed.append("outline %s at %s against %s at %s" % (size_b, origin_b, size_a, origin_a))
    only_a = sorted(set(pins_a) - set(pins_b))
    only_b = sorted(set(pins_b) - set(pins_a))
    changed = sorted(pin for pin in set(pins_a) & set(pins_b) if pins_a[pin] != pins_b[pin])
    shapes = sum(1 for pin in pins_a for line in pins_a[pin] if line.startswith(("RECT", "POLYGON")))
    lines.append("pins: %d / %d, %d shapes in the reference" % (len(pins_a), len(pins_b), shapes))
    lines.append("pins only in the reference: %d, only in the candidate: %d, with other shapes: %d"
                 % (len(only_a), len(only_b), len(changed)))
    for pin in (only_a + only_b + changed)[:20]:
        lines.append("  differs: %s" % pin)
    if only_a or only_b or changed:
        failed.append("%d pins differ" % (len(only_a) + len(only_b) + len(changed)))
    verdict = ("FAIL lef_compare %s: %s" % (arguments.macro, ", ".join(failed)) if failed
               else "PASS lef_compare %s: outline and %d pins equal" % (arguments.macro, len(pins_a)))
    lines.append(verdict)
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

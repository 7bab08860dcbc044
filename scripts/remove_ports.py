#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top module made into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    options = parser.parse_args()

    text = sys.stdin.read()
    header = re.search(rf"^\s*module\s+{re.escape(options.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {options.top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in options.ports:
        if port not in names:
            sys.exit(f"{options.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, found = declaration.subn(rf"\1wire\2{port};", body)
        if found != 1:
            sys.exit(f"{options.top}: no single output declaration of {port}")

    head = text[:header.start(1)] + ", ".join(names) + text[header.end(1):header.end()]
    sys.stdout.write(head + body + text[end:])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell counts and area of a gate netlist, by kind and threshold voltage."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def library_areas(folder):
    areas = {}
    for path in sorted(pathlib.Path(folder).glob("*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if "_ASAP7_" not in cell:
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libraries", help="folder of the Liberty files")
    options = parser.parse_args()

    text = pathlib.Path(options.netlist).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    cells = [cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS and cell not in modules]
    if not cells:
        sys.exit(f"{options.netlist}: no cell instances found")
    areas = library_areas(options.libraries)
    missing = sorted({cell for cell in cells if kind(cell) != "macro" and cell not in areas})
    if missing:
        sys.exit(f"{options.netlist}: no Liberty area for {', '.join(missing[:5])}")

    count = collections.Counter(kind(cell) for cell in cells)
    standard = [cell for cell in cells if kind(cell) != "macro"]
    area = sum(areas[cell] for cell in standard)
    vt = collections.Counter(cell.rsplit("_", 1)[-1] for cell in standard)
    logic = len(standard) - count["buffer"] - count["tie"] - count["physical"]

    print(f"cells           {len(standard)}")
    print(f"logic cells     {logic}")
    print(f"flops           {count['flop']}")
    print(f"latches         {count['latch']}")
    print(f"buffers         {count['buffer']}")
    print(f"ties            {count['tie']}")
    print(f"cell area um2   {area:.1f}")
    print(f"macros          {count['macro']}")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<15} {100.0 * vt[flavour] / len(standard):.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold-buffer area and SLVT share of one level's final layout."""

import argparse
import re
import sys

from def_components import CannotRun, read_def, read_masters

# Fill, decap and tap cells carry no logic and count in neither figure.
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-buffers", required=True,
                        help="regular expression for the instance names that hold repair gives")
    parser.add_argument("--max-hold-area", type=float, default=10.0, help="percent of cell area")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef)
        design = read_def(arguments.def_file)
        hold_name = re.compile(arguments.hold_buffers)
    except (CannotRun, re.error) as error:
        print("FAIL cell_mix %s: cannot run: %s" % (arguments.level, error))
        return 2

    unknown = sorted({master for _, master in design["components"] if master not in masters})
    if unknown:
        print("FAIL cell_mix %s: cannot run: no LEF for %s" % (arguments.level, ", ".join(unknown[:5])))
        return 2

    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_cells = 0
    hold_area = 0.0
    for name, master in design["components"]:
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or any(kind.startswith(physical) for physical in PHYSICAL):
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if hold_name.search(name):
            if not master.startswith(("BUF", "HB")):
                print("FAIL cell_mix %s: %s matches the hold-buffer names but is a %s"
                      % (arguments.level, name, master))
                return 2
            hold_cells += 1
            hold_area += area
    if cells == 0:
        print("FAIL cell_mix %s: cannot run: the layout holds no logic cell" % arguments.level)
        return 2

    hold_share = 100 * hold_area / cell_area
    slvt_share = 100 * slvt / cells
    results = [
        (hold_share < arguments.max_hold_area,
         "cell_mix hold_buffers %s: %d buffers, %.1f of %.1f um2, %.2f%% against %g%%"
         % (arguments.level, hold_cells, hold_area, cell_area, hold_share, arguments.max_hold_area)),
        (slvt_share <= arguments.max_slvt,
         "cell_mix slvt %s: %d of %d cells, %.2f%% against %g%%"
         % (arguments.level, slvt, cells, slvt_share, arguments.max_slvt)),
    ]
    for ok, text in results:
        print("%s %s" % ("PASS" if ok else "FAIL", text))
    return 0 if all(ok for ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Utilization of a routed level: cells, taps and macros over the core."""

import argparse
import re
import sys

from def_components import CannotRun, read_def, read_masters


def core_margin(path):
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+core_margin\s+([\d.]+)\s*$", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise CannotRun(str(error))
    raise CannotRun("%s sets no core_margin" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, for the core margin")
    parser.add_argument("--low", type=float, required=True, help="least utilization in percent")
    parser.add_argument("--high", type=float, required=True, help="largest utilization in percent")
    arguments = parser.parse_args()

    try:
        margin = core_margin(arguments.settings)
        masters = read_masters(arguments.lef)
        design = read_def(arguments.def_file)
    except CannotRun as error:
        print("FAIL utilization %s: cannot run: %s" % (arguments.level, error))
        return 2

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, master in design["components"]:
        if master not in masters:
            print("FAIL utilization %s: cannot run: no LEF for %s (%s)" % (arguments.level, master, name))
            return 2
        kind = masters[master]["class"]
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            areas["macros"] += masters[master]["area"]
        elif kind.startswith(("CORE WELLTAP", "ENDCAP")):
            areas["taps"] += masters[master]["area"]
        else:
            areas["cells"] += masters[master]["area"]

    low_x, low_y, high_x, high_y = design["die"]
    core = (high_x - low_x - 2 * margin) * (high_y - low_y - 2 * margin)
    if core <= 0:
        print("FAIL utilization %s: cannot run: the core is empty" % arguments.level)
        return 2
    share = 100 * sum(areas.values()) / core
    ok = arguments.low <= share <= arguments.high
    print("%s utilization %s: %.1f%% (cells %.0f, taps %.0f, macros %.0f over %.0f um2 of core) against %g to %g%%"
          % ("PASS" if ok else "FAIL", arguments.level, share, areas["cells"], areas["taps"], areas["macros"],
             core, arguments.low, arguments.high))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

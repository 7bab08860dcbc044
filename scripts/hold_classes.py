#!/usr/bin/env python3
"""Hold buffers by class on two layouts, from the SS sessions of the skew tables."""

import argparse
import os
import sys

from skew_tables import HOLD_CLASSES, table

LEVELS = ("lane", "top")


class CannotRun(Exception):
    pass


def read_hold(path, level):
    """Cell count and area, and (buffers, area) by class, of one SS session's report."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    if not lines or lines[0] != "session\t%s\tss" % level:
        raise CannotRun("%s is not the %s SS session's report" % (path, level))
    if lines[-1] != "end":
        raise CannotRun("%s ends before its end line, so the session did not finish" % path)
    cells = None
    hold = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "cells" and len(fields) == 3:
                cells = (int(fields[1]), float(fields[2]))
            elif fields[0] == "hold" and len(fields) == 4:
                hold[fields[1]] = (int(fields[2]), float(fields[3]))
        except ValueError:
            raise CannotRun("%s:%d: not a number in %r" % (path, number, line))
    missing = [name for name, _ in HOLD_CLASSES if name not in hold]
    if cells is None or cells[1] <= 0 or missing:
        raise CannotRun("%s has no cells line or no hold line for %s" % (path, ", ".join(missing) or "every class"))
    return cells, hold


def share(area, cells):
    return 100 * area / cells[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the baseline's sessions")
    parser.add_argument("--after", required=True, help="folder of the new layouts' sessions")
    parser.add_argument("--scan-ratio", type=float, default=0.5,
                        help="largest share of the top's scan input class against the baseline's")
    parser.add_argument("--table", help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        reports = {(side, level): read_hold(os.path.join(folder, "%s_ss.txt" % level), level)
                   for side, folder in (("before", arguments.before), ("after", arguments.after))
                   for level in LEVELS}
    except CannotRun as error:
        print("FAIL hold_classes: cannot run: %s" % error)
        return 2

    rows = []
    failed = False
    for level in LEVELS:
        shares = {}
        for name, title in HOLD_CLASSES + [("all", "All")]:
            if name == "lane" and level != "top":
                continue
            row = [level.capitalize(), title]
            for side in ("before", "after"):
                cells, hold = reports[(side, level)]
                if name == "all":
                    buffers = sum(count for count, _ in hold.values())
                    area = sum(area for _, area in hold.values())
                else:
                    buffers, area = hold[name]
                shares[(side, name)] = share(area, cells)
                row += ["{:,}".format(buffers), "%.1f" % area, "%.2f" % shares[(side, name)]]
            rows.append(row)

        before, after = shares[("before", "all")], shares[("after", "all")]
        if after < before:
            print("PASS hold_classes %s: hold buffers %.2f%% of cell area, below %.2f%%" % (level, after, before))
        else:
            print("FAIL hold_classes %s: hold buffers %.2f%% of cell area, not below %.2f%%" % (level, after, before))
            failed = True
        if level == "top":
            before, after = shares[("before", "scan")], shares[("after", "scan")]
            limit = arguments.scan_ratio * before
            verdict = "PASS" if after <= limit else "FAIL"
            failed = failed or verdict == "FAIL"
            print("%s hold_classes top scan: scan input class %.2f%% of cell area, limit %.2f%% (%g of %.2f%%)" % (
                verdict, after, limit, arguments.scan_ratio, before))

    if arguments.table:
        header = ["Level", "Class", "Buffers before", "Area before (um2)", "Share before (%)",
                  "Buffers after", "Area after (um2)", "Share after (%)"]
        with open(arguments.table, "w") as stream:
            stream.write("\n".join(table(header, rows)) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

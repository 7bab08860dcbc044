#!/usr/bin/env python3
"""Static IR drop of the lane and the top added, rail by rail."""

import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def drops(path):
    """Drop in percent of the supply for each supply net of one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun("%s: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun("%s has no ir check" % path)
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise CannotRun("%s: %s was not measured: %s" % (path, name, item.get("text")))
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        raise CannotRun("%s: the ir check gives no drop (%s)" % (path, check.get("status")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    arguments = parser.parse_args()

    try:
        lane = drops(arguments.lane)
        top = drops(arguments.top)
    except CannotRun as error:
        print("FAIL ir_drop: cannot run: %s" % error)
        return 2
    if set(lane) != set(top):
        print("FAIL ir_drop: cannot run: the lane's rails %s differ from the top's %s" % (sorted(lane), sorted(top)))
        return 2

    failed = False
    for net in sorted(lane):
        total = lane[net] + top[net]
        ok = total <= arguments.limit
        failed = failed or not ok
        print("%s ir_drop %s: %.3f%% (lane %.3f%% + top %.3f%%) against %g%%"
              % ("PASS" if ok else "FAIL", net, total, lane[net], top[net], arguments.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst slack of the hand-off package against the sign-off's, per level, mode and corner."""
import argparse
import json
import re
import sys


class CannotRun(Exception):
    pass


def session_slacks(path):
    """Worst setup and hold slack in ps from one timing session's log, and its untimed scan inputs."""
    found = {}
    untimed = None
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
                if match:
                    found[match.group(1)] = float(match.group(2))
                match = re.match(r"untimed scan inputs (\d+) of (\d+)(.*)$", line.strip())
                if match:
                    untimed = (int(match.group(1)), int(match.group(2)), match.group(3).strip())
    except OSError as error:
        raise CannotRun(str(error))
    except ValueError:
        raise CannotRun("%s: a worst slack is not a number" % path)
    if set(found) != {"max", "min"}:
        raise CannotRun("%s: no worst setup and hold slack" % path)
    return found["max"], found["min"], untimed


def signoff_slacks(path, mode, corner):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun("%s: %s" % (path, error))
    names = ["%s_slack_%s_%s_ns" % (side, mode, corner.upper()) for side in ("setup", "hold")]
    missing = [name for name in names if name not in figures]
    if missing:
        raise CannotRun("%s has no %s" % (path, ", ".join(missing)))
    return tuple(1000.0 * figures[name] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--session", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "REPORT_JSON", "SESSION_LOG"))
    arguments = parser.parse_args()

    rows = []
    failed = False
    for level, mode, corner, report, log in arguments.session:
        try:
            setup, hold, untimed = session_slacks(log)
            package = (setup, hold)
            signoff = signoff_slacks(report, mode, corner)
            if mode == "shift" and untimed is None:
                raise CannotRun("%s: no count of untimed scan inputs" % log)
        except CannotRun as error:
            print("FAIL parasitics_agreement %s %s %s: cannot run: %s" % (level, mode, corner, error))
            failed = True
            continue

        # Shift mode times every scan flop, or the slack leaves some out
        if mode == "shift":
            count, total, first = untimed
            verdict = "PASS" if count == 0 and total > 0 else "FAIL"
            failed |= verdict == "FAIL"
            print("%s parasitics_agreement %s %s %s scan inputs: %d of %d untimed %s"
                  % (verdict, level, mode, corner, count, total, first))
        for side, ours, theirs in zip(("setup", "hold"), package, signoff):
            gap = ours - theirs
            verdict = "PASS" if abs(gap) <= arguments.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print("%s parasitics_agreement %s %s %s %s: package %.2f ps, sign-off %.2f ps, gap %+.2f ps"
                  % (verdict, level, mode, corner, side, ours, theirs, gap))
            rows.append((level, mode, corner.upper(), side, ours, theirs, gap))

    if arguments.table and rows:
        header = ("Level", "Mode", "Corner", "Check", "Package (ps)", "Sign-off (ps)", "Gap (ps)")
        cells = [header] + [(r[0], r[1], r[2], r[3], "%.2f" % r[4], "%.2f" % r[5], "%+.2f" % r[6]) for r in rows]
        widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        with open(arguments.table, "w") as stream:
            stream.write(rule + "\n")
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
            stream.write(rule + "\n")
            for row in cells[1:]:
                stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            stream.write(rule + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares timing under the hand-off constraints with timing under the project's own."""
import argparse
import re
import sys

FIGURES = [
    ("setup WNS", "worst slack max"),
    ("setup TNS", "tns max"),
    ("hold WNS", "worst slack min"),
    ("hold TNS", "tns min"),
    ("input setup", "input slack max"),
    ("output setup", "output slack max"),
    ("input hold", "input slack min"),
    ("output hold", "output slack min"),
]
TABLE = FIGURES[:4]

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--table", help="writes the comparison as an RST table")
parser.add_argument("--session", nargs=5, action="append", required=True,
                    metavar=("DESIGN", "MODE", "CORNER", "PROJECT_LOG", "HANDOFF_LOG"))
args = parser.parse_args()


def read(log):
    """Figures of one session in ps, None for a figure with no path, or a reason it can't be read."""
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        return f"cannot read {log}: {error.strerror}"
    figures = {}
    for name, label in FIGURES:
        found = re.findall(rf"^{label} (\S+)$", text, re.M)
        if len(found) != 1:
            return f"{log} gives {label} {len(found)} times"
        if found[0] == "none":
            figures[name] = None
            continue
        try:
            figures[name] = float(found[0])
        except ValueError:
            return f"{log} gives {label} as {found[0]!r}"
    return figures


def show(value):
    return "none" if value is None else f"{value:+.2f}"


failed = False
rows = []
for design, mode, corner, project_log, handoff_log in args.session:
    session = f"{design} {mode} {corner}"
    project = read(project_log)
    handoff = read(handoff_log)
    unread = [figures for figures in (project, handoff) if isinstance(figures, str)]
    if unread:
        for reason in unread:
            print(f"FAIL handoff_constraints {session}: cannot run, {reason}")
        failed = True
        continue
    worst = 0.0
    for name, _ in FIGURES:
        if (project[name] is None) != (handoff[name] is None):
            print(f"FAIL handoff_constraints {session}: {name} {show(project[name])} against {show(handoff[name])}")
            failed = True
            continue
        if project[name] is None:
            continue
        gap = abs(project[name] - handoff[name])
        worst = max(worst, gap)
        if gap > args.tolerance:
            print(f"FAIL handoff_constraints {session}: {name} {project[name]:+.4f} ps with the project's "
                  f"constraints, {handoff[name]:+.4f} ps with the hand-off's")
            failed = True
    rows.append([design, mode, corner.upper()] + [show(project[name]) for name, _ in TABLE] + [f"{worst:.4f}"])

if args.table:
    head = ["Level", "Mode", "Corner"] + [name for name, _ in TABLE] + ["Largest gap"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

if failed:
    sys.exit(1)
print(f"PASS handoff_constraints: {len(rows)} sessions alike within {args.tolerance} ps")

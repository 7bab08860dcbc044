#!/usr/bin/env python3
"""Skew schedule tables of both levels from the sessions of scripts/skew_tables.tcl."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap

from check_clock_tree import CannotRun, read_offsets

LEVELS = ("lane", "top")
CORNERS = ("ss", "ff")
HOLD_CLASSES = [
    ("data", "Flop data pins"),
    ("scan", "Scan inputs"),
    ("memory", "Memory inputs"),
    ("lane", "Lane inputs"),
    ("port", "Output ports"),
    ("other", "Others"),
]
FIELDS = {
    "session": 3, "registers": 5, "pattern": 3, "scheduled": 5, "memory": 5, "lane": 7, "cells": 3,
    "hold": 4, "memory_hold": 3, "end": 1,
}
PATHS = ("read", "write", "write_hold")


def number(text, where, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise CannotRun("%s: %r is not a number" % (where, text))


def read_report(path, level, corner):
    """One session's report as a dictionary, or CannotRun on any line it does not expect."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    report = {"patterns": {}, "scheduled": {}, "memories": {}, "paths": {}, "lanes": {}, "hold": {},
              "memory_hold": {}}
    ended = False
    for index, line in enumerate(lines, 1):
        where = "%s:%d" % (path, index)
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise CannotRun("%s: line after the end: %r" % (where, line))
        if kind in PATHS:
            if len(fields) == 3 and fields[2] == "none":
                report["paths"][(fields[1], kind)] = None
                continue
            if len(fields) != 5:
                raise CannotRun("%s: not a path line: %r" % (where, line))
            report["paths"][(fields[1], kind)] = (number(fields[2], where), fields[3], fields[4])
            continue
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise CannotRun("%s: cannot parse %r" % (where, line))
        if index == 1 and kind != "session":
            raise CannotRun("%s: the report does not begin with its session" % where)
        if kind == "session":
            if index != 1 or fields[1:] != [level, corner]:
                raise CannotRun("%s: session %s, expected %s %s" % (where, " ".join(fields[1:]), level, corner))
        elif kind == "registers":
            report["registers"] = (number(fields[1], where, int),) + tuple(number(f, where) for f in fields[2:])
        elif kind == "pattern":
            report["patterns"][fields[1]] = number(fields[2], where, int)
        elif kind == "scheduled":
            report["scheduled"][fields[2]] = (fields[1], number(fields[3], where), number(fields[4], where))
        elif kind == "memory":
            report["memories"][fields[2]] = (fields[1], number(fields[3], where), number(fields[4], where))
        elif kind == "lane":
            report["lanes"][fields[1]] = (number(fields[2], where), number(fields[3], where, int)) + \
                tuple(number(f, where) for f in fields[4:])
        elif kind == "cells":
            report["cells"] = (number(fields[1], where, int), number(fields[2], where))
        elif kind == "hold":
            report["hold"][fields[1]] = (number(fields[2], where, int), number(fields[3], where))
        elif kind == "memory_hold":
            report["memory_hold"][fields[1]] = number(fields[2], where, int)
        elif kind == "end":
            ended = True
    if not ended:
        raise CannotRun("%s ends before its end line, so the session did not finish" % path)
    for key in ("registers", "cells"):
        if key not in report:
            raise CannotRun("%s has no %s line" % (path, key))
    missing = [name for name, _ in HOLD_CLASSES if name not in report["hold"]]
    if missing:
        raise CannotRun("%s has no hold line for %s" % (path, ", ".join(missing)))
    for pin in list(report["scheduled"]) + list(report["memories"]):
        for kind in PATHS:
            if (pin, kind) not in report["paths"]:
                raise CannotRun("%s has no %s path for %s" % (path, kind, pin))
        if instance(pin) not in report["memory_hold"]:
            raise CannotRun("%s has no hold buffer count for %s" % (path, instance(pin)))
    if level == "top" and not report["lanes"]:
        raise CannotRun("%s lists no lane clock pin" % path)
    return report


def instance(pin):
    return pin.rsplit("/", 1)[0]


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(str(error))
    return digest.hexdigest()


def script_commit():
    files = ["scripts/skew_tables.tcl", "scripts/skew_tables.py", "scripts/skew.mk"]
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + files, capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside git"
    return commit + (" with local changes" if changed else "")


# Tables
def table(header, rows):
    """A simple reStructuredText table, first column left and the others as given."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def literal(text):
    return "``%s``" % text


def ps(value):
    return "%.1f" % value


def signed(value):
    return "%+.1f" % value


def path_text(path, memory, kind):
    if path is None:
        return "none"
    _, start, end = path
    if kind == "read":
        return "%s to %s" % (literal(start[len(memory) + 1:] if start.startswith(memory + "/") else start), literal(end))
    return "%s to %s" % (literal(start), literal(end[len(memory) + 1:] if end.startswith(memory + "/") else end))


def provenance(level, inputs, command):
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    text = ("The tables of this section were written by ``%s`` on %s, with the scripts of commit %s, "
            "from these files of the final layout%s:" % (command, stamp, script_commit(), "s" if level == "top" else ""))
    lines = [".. Generated by scripts/skew_tables.py, not to be edited by hand.", ""] + \
        textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
    rows = [[literal(os.path.basename(path)), sha256(path)[:16]] for path in inputs]
    return lines + table(["File", "sha256 (first 16)"], rows) + [""]


def registers_table(reports, own):
    rows = []
    for corner in CORNERS:
        count, low, high, mean = reports[corner]["registers"]
        rows.append([corner.upper(), "{:,}".format(count), ps(low), ps(high), ps(mean)])
    return ["Clock arrival at %s (ps):" % own, ""] + \
        table(["Corner", "Registers", "Earliest", "Latest", "Mean"], rows) + [""]


def offsets_table(reports, patterns, kind="scheduled"):
    slow, fast = reports["ss"], reports["ff"]
    several = kind == "scheduled" and len(patterns) > 1
    header = ["Clock pin"] + (["Pattern"] if several else []) + \
        ["SS arrival", "SS offset", "FF arrival", "FF offset", "Hold buffers"]
    rows = []
    for pin in sorted(slow[kind]):
        pattern, slow_at, slow_offset = slow[kind][pin]
        _, fast_at, fast_offset = fast[kind][pin]
        rows.append([literal(instance(pin))] + ([literal(pattern)] if several else []) +
                    [ps(slow_at), signed(slow_offset), ps(fast_at), signed(fast_offset),
                     str(slow["memory_hold"][instance(pin)])])
    if not rows:
        return []
    if kind == "scheduled":
        title = ["Scheduled clock pins (ps, the offset positive when the pin is early):"]
    else:
        title = textwrap.wrap("Memory clock pins under no offset, held to the skew limit like the registers "
                              "(ps, the offset from the registers' mean, positive when the pin is early):", 78)
    return title + [""] + table(header, rows) + [""]


def paths_table(reports):
    slow, fast = reports["ss"], reports["ff"]
    sides = [("read", "read out", "ss"), ("write", "write in", "ss"), ("write_hold", "hold in", "ff")]
    rows = []
    for pin in sorted(slow["scheduled"]) + sorted(slow["memories"]):
        memory = instance(pin)
        for kind, side, binding in sides:
            named = reports[binding]["paths"][(pin, kind)]
            slacks = [reports[corner]["paths"][(pin, kind)] for corner in CORNERS]
            rows.append([literal(memory), side, path_text(named, memory, kind)] +
                        ["none" if slack is None else signed(slack[0]) for slack in slacks])
    return textwrap.wrap("Worst paths out of and into each memory. Setup paths are named at SS and hold "
                         "paths at FF, and the slack columns give each corner's worst (ps):", 78) + [""] + \
        table(["Memory", "Path", "Worst path", "SS slack", "FF slack"], rows) + [""]


def lanes_table(reports):
    rows = []
    for lane in sorted(reports["ss"]["lanes"], key=lambda name: [int(part) if part.isdigit() else part
                                                                 for part in re.split(r"(\d+)", name)]):
        for corner in CORNERS:
            mean = reports[corner]["registers"][3]
            pin, count, low, high, flops = reports[corner]["lanes"][lane]
            rows.append([literal(lane + "/core_clk"), corner.upper(), ps(pin), signed(mean - pin),
                         ps(flops - pin), ps(flops), signed(mean - flops)])
    return textwrap.wrap("Lane clock pins against the mean of the top's own registers (ps, early is positive). "
                         "The lane's tree runs from its pin to the mean of its registers:", 78) + [""] + \
        table(["Lane pin", "Corner", "Pin", "Pin early", "Lane tree", "Lane registers",
               "Registers early"], rows) + [""]


def hold_table(reports, level):
    count, area = reports["ss"]["cells"]
    rows = []
    total_count = 0
    total_area = 0.0
    for name, title in HOLD_CLASSES:
        if name == "lane" and level != "top":
            continue
        buffers, buffer_area = reports["ss"]["hold"][name]
        total_count += buffers
        total_area += buffer_area
        rows.append([title, "{:,}".format(buffers), "%.1f" % buffer_area, "%.2f" % (100 * buffer_area / area)])
    rows.append(["All", "{:,}".format(total_count), "%.1f" % total_area, "%.2f" % (100 * total_area / area)])
    return textwrap.wrap("Hold buffers by the pins their chains end on, against {:,} cells of {:,.1f} um2:"
                         .format(count, area), 78) + [""] + \
        table(["Class", "Buffers", "Area (um2)", "Share (%)"], rows) + [""]


def fragment(level, reports, patterns, inputs, command):
    own = "the lane's registers" if level == "lane" else "the top's own registers, the lanes' apart"
    lines = provenance(level, inputs, command)
    lines += registers_table(reports, own)
    lines += offsets_table(reports, patterns)
    lines += offsets_table(reports, patterns, "memories")
    lines += paths_table(reports)
    if level == "top":
        lines += lanes_table(reports)
    lines += hold_table(reports, level)
    return "\n".join(lines)


def compare_corners(level, reports):
    slow, fast = reports["ss"], reports["ff"]
    if set(slow["scheduled"]) != set(fast["scheduled"]) or set(slow["memories"]) != set(fast["memories"]):
        raise CannotRun("%s: the scheduled or memory pins differ between SS and FF" % level)
    if set(slow["lanes"]) != set(fast["lanes"]):
        raise CannotRun("%s: the lanes differ between SS and FF" % level)
    if slow["hold"] != fast["hold"] or slow["cells"] != fast["cells"]:
        raise CannotRun("%s: the cells or hold buffers differ between SS and FF" % level)


def splice(document, fragments):
    with open(document) as stream:
        text = stream.read()
    for level, path in fragments.items():
        with open(path) as stream:
            body = stream.read().rstrip("\n")
        begin = ".. skew-tables %s begin\n" % level
        end = ".. skew-tables %s end\n" % level
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise CannotRun("%s has no single pair of markers for the %s tables" % (document, level))
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + body + "\n\n" + end + tail
    with open(document, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-offsets")
    parser.add_argument("--top-offsets")
    parser.add_argument("--reports", help="folder of the sessions' reports, LEVEL_CORNER.txt")
    parser.add_argument("--input", action="append", default=[], help="an input file of the sessions")
    parser.add_argument("--lane-fragment", required=True)
    parser.add_argument("--top-fragment", required=True)
    parser.add_argument("--splice", metavar="DOCUMENT", help="copy the fragments into the document instead")
    parser.add_argument("--command", default="make skew-tables")
    arguments = parser.parse_args()
    fragments = {"lane": arguments.lane_fragment, "top": arguments.top_fragment}

    try:
        if arguments.splice:
            splice(arguments.splice, fragments)
            print("skew_tables: %s updated from %s" % (arguments.splice, ", ".join(fragments.values())))
            return 0
        files = {"lane": arguments.lane_offsets, "top": arguments.top_offsets}
        if not all(files.values()) or not arguments.reports or not arguments.input:
            raise CannotRun("--lane-offsets, --top-offsets, --reports and the inputs are needed")
        for path in arguments.input:
            if not os.path.isfile(path):
                raise CannotRun("input %s is missing" % path)
        offsets = {}
        for level in LEVELS:
            offsets[level], _ = read_offsets(files[level], float("inf"))
            if not offsets[level]:
                raise CannotRun("%s lists no offset" % files[level])
        reports = {level: {corner: read_report(os.path.join(arguments.reports, "%s_%s.txt" % (level, corner)),
                                               level, corner) for corner in CORNERS} for level in LEVELS}
        for level in LEVELS:
            compare_corners(level, reports[level])
    except CannotRun as error:
        print("FAIL skew_tables: cannot run: %s" % error)
        return 2

    # The top is timed flat, so its tables rest on the lane's files as well.
    inputs = {
        "lane": [path for path in arguments.input
                 if path != files["top"] and "umnak_lane" in os.path.basename(path)],
        "top": [path for path in arguments.input if path != files["lane"]],
    }

    # Every pattern of a level's schedule must reach a clock pin of that level.
    unmatched = [(level, pattern, offset) for level in LEVELS for pattern, offset, _ in offsets[level]
                 if any(reports[level][corner]["patterns"].get(pattern, 0) == 0 for corner in CORNERS)]
    for level, pattern, offset in unmatched:
        print("FAIL skew_tables offset %s (%+g ps) matches no clock pin of the %s" % (pattern, offset, level))
    if unmatched:
        return 1

    try:
        for level in LEVELS:
            patterns = [pattern for pattern, _, _ in offsets[level]]
            text = fragment(level, reports[level], patterns, inputs[level], arguments.command)
            with open(fragments[level], "w") as stream:
                stream.write(text.rstrip("\n") + "\n")
    except (CannotRun, OSError) as error:
        print("FAIL skew_tables: cannot run: %s" % error)
        return 2

    for level in LEVELS:
        for corner in CORNERS:
            report = reports[level][corner]
            count, low, high, mean = report["registers"]
            print("skew_tables %s %s: %d registers, mean %.1f ps, %d scheduled pins, %d other memory pins%s" % (
                level, corner, count, mean, len(report["scheduled"]), len(report["memories"]),
                ", %d lanes" % len(report["lanes"]) if report["lanes"] else ""))
    print("skew_tables: wrote %s" % ", ".join(fragments.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

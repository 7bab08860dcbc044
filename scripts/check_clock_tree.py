#!/usr/bin/env python3
"""Holds the flat core_clk tree to its insertion delay and skew limits."""

import argparse
import fnmatch
import re
import sys


class CannotRun(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise CannotRun("%s:%d: not a pin and an arrival: %r" % (path, number, line))
                try:
                    arrivals[fields[0]] = float(fields[1])
                except ValueError:
                    raise CannotRun("%s:%d: the arrival is not a number: %r" % (path, number, fields[1]))
    except OSError as error:
        raise CannotRun(str(error))
    if not arrivals:
        raise CannotRun("%s lists no clock pin" % path)
    return arrivals


def read_offsets(path, largest):
    """Scheduled offsets as (pattern, offset in ps, reason), one a line."""
    offsets = []
    problems = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                match = re.fullmatch(r"(\S+)\s+([-+]?\d+(?:\.\d+)?)\s+(\S.*)", text)
                if not match:
                    raise CannotRun("%s:%d: not 'pin_pattern offset_ps reason': %r" % (path, number, text))
                pattern, offset, reason = match.group(1), float(match.group(2)), match.group(3)
                if abs(offset) > largest:
                    problems.append("%+g ps on %s" % (offset, pattern))
                offsets.append((pattern, offset, reason))
    except OSError as error:
        raise CannotRun(str(error))
    return offsets, problems


def scheduled(pin, offsets):
    for pattern, offset, _ in offsets:
        if fnmatch.fnmatchcase(pin, pattern):
            return offset
    return None


def skew(arrivals, offsets):
    """Spread of the arrivals once each scheduled sink is moved back by up to its offset.

    A sink under an offset may stand anywhere between its place in the window
    and the full offset away from it, so it is taken at the point of that range
    nearest the middle of the other sinks.
    """
    plain = [arrival for pin, arrival in arrivals.items() if scheduled(pin, offsets) is None]
    if not plain:
        raise CannotRun("every clock pin is under an offset")
    middle = (min(plain) + max(plain)) / 2
    adjusted = {}
    for pin, arrival in arrivals.items():
        offset = scheduled(pin, offsets)
        if offset is None:
            adjusted[pin] = arrival
        else:
            low, high = sorted((arrival, arrival - offset))
            adjusted[pin] = min(max(middle, low), high)
    early = min(adjusted, key=adjusted.get)
    late = max(adjusted, key=adjusted.get)
    return adjusted[late] - adjusted[early], early, late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="arrivals at SS with the late derate")
    parser.add_argument("--fast", required=True, help="arrivals at FF")
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--max-insertion", type=float, default=595.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    parser.add_argument("--max-offset", type=float, default=150.0)
    arguments = parser.parse_args()

    try:
        offsets, problems = read_offsets(arguments.offsets, arguments.max_offset)
        corners = {"SS": read_arrivals(arguments.slow), "FF": read_arrivals(arguments.fast)}
    except CannotRun as error:
        print("FAIL clock_tree: cannot run: %s" % error)
        return 2

    failed = False

    def verdict(ok, text):
        nonlocal failed
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        failed = failed or not ok

    # Offsets
    verdict(not problems, "clock_tree offsets: %d listed, %d over %g ps%s"
            % (len(offsets), len(problems), arguments.max_offset, "".join(", " + problem for problem in problems)))
    pins = set(corners["SS"]) | set(corners["FF"])
    for pattern, offset, _ in offsets:
        verdict(any(fnmatch.fnmatchcase(pin, pattern) for pin in pins),
                "clock_tree offset %s (%+g ps) matches a clock pin" % (pattern, offset))
    verdict(set(corners["SS"]) == set(corners["FF"]),
            "clock_tree sinks: %d at SS, %d at FF" % (len(corners["SS"]), len(corners["FF"])))

    # Insertion delay
    slow = corners["SS"]
    latest = max(slow, key=slow.get)
    verdict(slow[latest] <= arguments.max_insertion,
            "clock_tree insertion_delay SS: %.1f ps at %s against %g"
            % (slow[latest], latest, arguments.max_insertion))

    # Skew
    for corner, arrivals in corners.items():
        spread, early, late = skew(arrivals, offsets)
        verdict(spread <= arguments.max_skew,
                "clock_tree skew %s: %.1f ps from %s to %s against %g"
                % (corner, spread, early, late, arguments.max_skew))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the lane's recorded samples with the expected ones."""

import sys

SAMPLES = 1096
STEP = 9
TRANSFORM_BOUND = 5640


def main():
    case = sys.argv[1]
    with open(case + "/expect.hex") as handle:
        expect = [int(line, 16) for line in handle if line.strip()]
    end_expect = {}
    with open(case + "/expect_end.txt") as handle:
        for line in handle:
            key, value = line.split()
            end_expect[key] = value

    starts = []
    samples = []
    end = None
    with open(case + "/samples.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "start":
                starts.append(int(fields[2]))
            elif fields[0] == "sample":
                samples.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "end":
                end = dict(zip(fields[1::2], fields[2::2]))
            else:
                raise SystemExit("UNIT FAIL: unparsed line %r" % line)

    errors = []
    periods = int(end_expect["periods"])
    if len(starts) != periods:
        errors.append("%d symbol starts, expected %d" % (len(starts), periods))
    if len(samples) != len(expect):
        errors.append("%d samples, expected %d" % (len(samples), len(expect)))

    latency = samples[0][0] - starts[0] if samples and starts else None
    mismatches = 0
    for index, (cycle, value) in enumerate(samples[:len(expect)]):
        period, position = divmod(index, SAMPLES)
        if period >= len(starts):
            break
        if cycle != starts[period] + latency + STEP * position:
            errors.append("sample %d of period %d at cycle %d, expected %d"
                          % (position, period, cycle, starts[period] + latency + STEP * position))
            break
        if value != expect[index]:
            mismatches += 1
            if mismatches <= 10:
                errors.append("period %d sample %d: %08x, expected %08x" % (period, position, value, expect[index]))
    if mismatches:
        errors.append("%d samples differ" % mismatches)

    if end is None:
        errors.append("no end line")
    else:
        if int(end["flags"]) != int(end_expect["flags"]) or int(end["status"]) != int(end_expect["flags"]):
            errors.append("flags %s, LSTATUS %s, expected %s" % (end["flags"], end["status"], end_expect["flags"]))
        if int(end["cleared"]) != 0:
            errors.append("flags %s after the LSTATUS clear" % end["cleared"])
        if end["coef"] != end_expect["coef"]:
            errors.append("COEF read back %s, expected %s" % (end["coef"], end_expect["coef"]))
        if not 256 < int(end["xform_last"]) <= TRANSFORM_BOUND:
            errors.append("XFORM_LAST %s" % end["xform_last"])
        if int(end["idle_errors"]) != 0:
            errors.append("out_data not zero without out_valid in %s cycles" % end["idle_errors"])

    for line in errors:
        print(line)
    if errors:
        print("UNIT FAIL")
        return 1
    print("latency %d cycles from sym_start to out_valid, %d samples match" % (latency, len(expect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

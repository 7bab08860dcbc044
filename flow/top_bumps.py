"""Supply bumps of the top as sign-off's power sources, from the final DEF.

Bumps stand on a square grid of one pitch, VDD and VSS alternating in both
directions. Each bump is centred on a VDD and VSS pair of M9 straps, and is
fed in at three points along every strap of its own net under its pad.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"\n\s*- %s .*?;" % net, special, re.S).group(0)
        straps[net] = sorted({float(x) / units for x, _, _ in
                              re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", body)})
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("no M9 straps of VDD and VSS in %s" % arguments.def_file)

    # Bump columns on strap pairs, one pitch apart and centred on the die
    pairs = [(vdd + min(straps["VSS"], key=lambda vss: abs(vss - vdd))) / 2 for vdd in straps["VDD"]]
    step = pairs[1] - pairs[0]
    every = round(arguments.pitch / step)
    if abs(every * step - arguments.pitch) > 1e-3:
        sys.exit("the strap pairs, %.3f um apart, do not fit a %.1f um bump pitch" % (step, arguments.pitch))
    middle = (die[0] + die[2]) / 2
    best = min(range(every), key=lambda start: abs(
        (pairs[start::every][0] + pairs[start::every][-1]) / 2 - middle))
    columns = [x for x in pairs[best::every] if x - arguments.pad / 2 >= die[0] and x + arguments.pad / 2 <= die[2]]
    count = int((die[3] - die[1] - arguments.pad) // arguments.pitch) + 1
    bottom = (die[1] + die[3] - (count - 1) * arguments.pitch) / 2
    rows = [bottom + row * arguments.pitch for row in range(count)]

    sources = {"VDD": [], "VSS": []}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap - x) <= arguments.pad / 2 - 1]
            if not under:
                sys.exit("no %s strap under the bump at (%.3f, %.3f)" % (net, x, y))
            for strap in under:
                for offset in (-arguments.pad / 2 + 1, 0.0, arguments.pad / 2 - 1):
                    sources[net].append((strap, y + offset))

    print("# %d bumps, %d columns by %d rows, %.0f um pitch, south-west VDD bump at (%.2f, %.2f),"
          " written by flow/top_bumps.py"
          % (len(columns) * len(rows), len(columns), len(rows), arguments.pitch, columns[0], rows[0]))
    for net in ("VDD", "VSS"):
        points = ", ".join('["M9", %.3f, %.3f]' % point for point in sources[net])
        print("sources.%s = [%s]" % (net, points))


if __name__ == "__main__":
    main()

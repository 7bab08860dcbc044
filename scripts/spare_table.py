#!/usr/bin/env python3
"""Table of a level's spare cells from its final DEF, with their checks."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUTS = {"Y", "QN", "Q", "H", "L"}


def read_def(path):
    units = None
    components = {}
    connections = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                name = match.group(1).replace("\\", "")
                components[name] = {"master": match.group(2), "place": place and place.groups()}
                statement = ""
            elif section == "NETS":
                # Only the connections before the first routing keyword count.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    routing = False
                if words[0] == "+" or routing:
                    routing = True
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    connections[(instance.replace("\\", ""), pin)] = net
    if units is None or not components:
        raise ValueError("%s has no UNITS or COMPONENTS" % path)
    return units, components, connections


def read_inputs(paths):
    inputs = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            inputs[match.group(1)] = {
                pin.group(1) for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S)
                if re.search(r"DIRECTION\s+INPUT", pin.group(2)) and not re.search(r"USE\s+(POWER|GROUND)", pin.group(2))}
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the input pins")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--min-share", type=float, default=0.5, help="spare gates in %% of placed cells")
    parser.add_argument("--table", help="TSV to write")
    parser.add_argument("--generator", default="scripts/spare_table.py")
    arguments = parser.parse_args()

    try:
        units, components, connections = read_def(arguments.def_file)
        inputs = read_inputs(arguments.lef)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL spare_cells %s: cannot run: %s" % (arguments.level, error))
        return 2

    marker = arguments.prefix + "_"
    placed = [name for name, component in components.items()
              if component["place"] and not PHYSICAL.match(component["master"])
              and not component["master"].startswith(("fakeram", "umnak_"))]
    spares = sorted(name for name in components if name.startswith(marker))
    ties = [name for name in spares if re.match(r"TIE(HI|LO)", components[name]["master"])]
    gates = [name for name in spares if name not in ties]
    pins = {}
    for (instance, pin), net in connections.items():
        if instance.startswith(marker):
            pins.setdefault(instance, {})[pin] = net
    tie_nets = {net for name in ties for pin, net in pins.get(name, {}).items() if pin in OUTPUTS}

    failures = []
    for name in spares:
        component = components[name]
        if not component["place"]:
            failures.append(("placed", "%s is not placed" % name))
        if component["master"].startswith("SDF"):
            failures.append(("scan", "%s is a scan flop (%s)" % (name, component["master"])))
        for pin, net in pins.get(name, {}).items():
            if name in gates and pin in OUTPUTS:
                failures.append(("outputs", "%s/%s drives %s" % (name, pin, net)))
            elif name in gates and net not in tie_nets:
                failures.append(("inputs", "%s/%s is on %s, not on a spare tie" % (name, pin, net)))
    for name in gates:
        master = components[name]["master"]
        if master not in inputs:
            failures.append(("inputs", "%s is in no LEF given" % master))
            continue
        for pin in sorted(inputs[master] - set(pins.get(name, {}))):
            failures.append(("inputs", "%s/%s is open" % (name, pin)))
    share = 100.0 * len(gates) / len(placed) if placed else 0.0
    if share < arguments.min_share:
        failures.append(("share", "%d spare gates are %.2f%% of %d placed cells, under %.2f%%"
                         % (len(gates), share, len(placed), arguments.min_share)))

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("# Written by %s from %s\n" % (arguments.generator, arguments.def_file))
            table.write("name\tkind\tcell\tx_um\ty_um\torient\n")
            for name in spares:
                component = components[name]
                _, x, y, orient = component["place"] or ("", "0", "0", "")
                kind = name[len(marker):].split("_", 1)[1] if "_" in name[len(marker):] else ""
                table.write("%s\t%s\t%s\t%.3f\t%.3f\t%s\n" % (
                    name, kind, component["master"], int(x) / units, int(y) / units, orient))

    for key, message in failures[:20]:
        print("FAIL spare_cells %s: %s" % (key, message))
    if len(failures) > 20:
        print("... and %d more failures" % (len(failures) - 20))
    verdict = "FAIL" if failures else "PASS"
    print("%s spare_cells %s: %d spare gates and %d ties, %.2f%% of %d placed cells"
          % (verdict, arguments.level, len(gates), len(ties), share, len(placed)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

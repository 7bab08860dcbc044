#!/usr/bin/env python3
"""Compare two extractions of one routed design, net by net and per layer."""
import argparse
import re
import sys

import numpy as np

VIA_CUT = re.compile(r"(?i)^via(\d)(\d)")


def read_def(path):
    """Wire length per layer and via count per cut layer of every routed net."""
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    record = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = tokens[1]
                record = {"layers": {}, "cuts": {}, "ndr": "NONDEFAULTRULE" in tokens, "taper": 0}
                nets[name] = record
                layer = None
            if record is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token in ("TAPER", "TAPERRULE"):
                    record["taper"] += 1
                    index += 2 if token == "TAPERRULE" else 1
                    continue
                if token == "RECT":
                    index += 6
                    continue
                if token == "(" and layer is not None:
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        length = (abs(x - last[0]) + abs(y - last[1])) / units
                        record["layers"][layer] = record["layers"].get(layer, 0.0) + length
                    last = (x, y)
                    index += 3 if tokens[index + 3] == ")" else 4
                    continue
                match = VIA_CUT.match(token)
                if match and layer is not None:
                    cut = "V" + match.group(1)
                    record["cuts"][cut] = record["cuts"].get(cut, 0) + 1
                index += 1
            if tokens[-1] == ";":
                record = None
    return nets


def read_spef(path):
    """Total ground and coupling capacitance (pF) and resistance (ohm) of every net."""
    names = {}
    nets = {}
    in_map = False
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                current = [0.0, 0.0, 0.0]
                nets[names.get(key, key)] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section and line[:1].isdigit():
                fields = line.split()
                if section == "cap":
                    if len(fields) == 3:
                        current[0] += float(fields[2])
                    else:
                        current[1] += float(fields[3])
                else:
                    current[2] += float(fields[3])
    return nets


def fit(rows, columns, values):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    solution, *_ = np.linalg.lstsq(matrix, np.array(values), rcond=None)
    return dict(zip(columns, solution))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("flow_spef")
    parser.add_argument("signoff_spef")
    parser.add_argument("--net", action="append", default=[], help="net to list in full")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    routes = read_def(args.def_file)
    flow = read_spef(args.flow_spef)
    signoff = read_spef(args.signoff_spef)
    common = sorted(set(flow) & set(signoff) & set(routes))
    if not common:
        sys.exit("no net is common to the DEF and both SPEF files")
    print(f"nets: DEF {len(routes)}, flow {len(flow)}, sign-off {len(signoff)}, compared {len(common)}")

    # Totals by class
    for label, chosen in (("every net", common),
                          ("non-default rule", [n for n in common if routes[n]["ndr"]]),
                          ("default rule", [n for n in common if not routes[n]["ndr"]])):
        if not chosen:
            continue
        totals = [sum(source[n][i] for n in chosen) for source in (flow, signoff) for i in range(3)]
        print(f"{label:18s} {len(chosen):6d} nets  ground C {totals[0]:.3f} / {totals[3]:.3f} pF"
              f"  coupling C {totals[1]:.3f} / {totals[4]:.3f} pF"
              f"  total C ratio {(totals[3] + totals[4]) / (totals[0] + totals[1]):.4f}"
              f"  R ratio {totals[5] / totals[2]:.4f}")

    # Per-layer and per-cut coefficients
    layers = sorted({layer for n in common for layer in routes[n]["layers"]})
    cuts = sorted({cut for n in common for cut in routes[n]["cuts"]})
    rows = []
    for n in common:
        row = dict(routes[n]["layers"])
        row.update({cut: float(count) for cut, count in routes[n]["cuts"].items()})
        row["pins"] = 1.0
        rows.append(row)
    columns = layers + cuts + ["pins"]
    print("\nleast-squares fit over every net: ohm per um or per cut, fF per um")
    print(f"{'term':6s} {'R flow':>9s} {'R signoff':>9s} {'C flow':>9s} {'C signoff':>9s}")
    r_flow = fit(rows, columns, [flow[n][2] for n in common])
    r_signoff = fit(rows, columns, [signoff[n][2] for n in common])
    c_flow = fit(rows, layers + ["pins"], [1000 * (flow[n][0] + flow[n][1]) for n in common])
    c_signoff = fit(rows, layers + ["pins"], [1000 * (signoff[n][0] + signoff[n][1]) for n in common])
    for column in columns:
        print(f"{column:6s} {r_flow[column]:9.3f} {r_signoff[column]:9.3f}"
              f" {c_flow.get(column, float('nan')):9.4f} {c_signoff.get(column, float('nan')):9.4f}")

    # Largest differences
    def show(n):
        route = routes[n]
        layout = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(route["layers"].items()))
        vias = " ".join(f"{cut}:{count}" for cut, count in sorted(route["cuts"].items()))
        print(f"  {n:36s} C {1000 * sum(flow[n][:2]):7.3f} / {1000 * sum(signoff[n][:2]):7.3f} fF"
              f" (coupling {1000 * flow[n][1]:6.3f} / {1000 * signoff[n][1]:6.3f})"
              f"  R {flow[n][2]:8.1f} / {signoff[n][2]:8.1f}"
              f"  {'NDR ' if route['ndr'] else ''}{'taper ' if route['taper'] else ''}{layout}  {vias}")
    print("\nlisted nets (flow / sign-off)")
    for n in args.net:
        if n in common:
            show(n)
        else:
            print(f"  {n}: not in all three files")
    print(f"\n{args.top} largest capacitance differences (flow / sign-off)")
    for n in sorted(common, key=lambda n: -abs(sum(signoff[n][:2]) - sum(flow[n][:2])))[:args.top]:
        show(n)
    print(f"\n{args.top} largest resistance differences (flow / sign-off)")
    for n in sorted(common, key=lambda n: -abs(signoff[n][2] - flow[n][2]))[:args.top]:
        show(n)


if __name__ == "__main__":
    main()

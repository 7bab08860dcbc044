#!/usr/bin/env python3
"""Lane power of a sign-off run by kind and by unit, from its power/instances.tsv."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
UNITS = ("u_transform", "u_interpolator", "u_rotator", "u_config", "u_buffers")
PORTS = "ports and outputs"
TOLERANCE_MW = 0.1

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(A?SYNC_)?(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_NAME = re.compile(r"clk|clock", re.IGNORECASE)
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|FILL)")

KINDS = (
    "SRAM (Liberty)",
    "flops",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "other logic",
)


def fail(message):
    print(f"lane_power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts add up to {internal + switching + leakage:.6g} W, total {total:.6g} W")
            rows.append((fields[index["instance"]], fields[index["cell"]], values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    if not path.is_file():
        fail(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        fail(f"{path}: cannot read its figures")
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: missing figure {', '.join(missing)}")
    return figures


def read_macro_estimates(path):
    if path is None:
        return {}
    if not path.is_file():
        fail(f"missing {path}")
    with path.open("rb") as limits:
        return tomllib.load(limits).get("power", {}).get("macro_mw", {})


def kind_of(instance, cell):
    base = STANDARD_CELL.sub("", cell)
    if not STANDARD_CELL.search(cell):
        return "SRAM (Liberty)"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if FLOP.match(base):
        return "flops"
    if BUFFER.match(base) and CLOCK_NAME.search(instance):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if BUFFER.match(base) and instance.startswith(("rebuffer", "split", "wire", "max_cap", "max_length")):
        return "repair buffers"
    if instance.startswith(("input", "output")):
        return "port buffers"
    return "other logic"


def unit_of(instance):
    head = instance.split(".", 1)[0] if "." in instance else ""
    if head in UNITS:
        return head
    if head.startswith("u_"):
        return head
    if not instance.startswith("_") and "$" in instance:
        return PORTS
    return None


def milliwatts(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/umnak_lane")
    parser.add_argument("--limits", type=Path, help="limits file whose [power] macro_mw the run added")
    arguments = parser.parse_args()

    rows = read_rows(arguments.run / "power" / "instances.tsv")
    figures = read_figures(arguments.run / "report.json")
    estimates = read_macro_estimates(arguments.limits)

    # tally
    kind_power = collections.defaultdict(float)
    kind_count = collections.Counter()
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.defaultdict(collections.Counter)
    macros = []
    table_total = 0.0
    for instance, cell, (internal, switching, leakage, total) in rows:
        table_total += total
        if PHYSICAL.match(instance) and total == 0.0:
            continue
        kind = kind_of(instance, cell)
        kind_power[kind] += total
        kind_count[kind] += 1
        unit = unit_of(instance) or "unattributed"
        unit_power[unit][kind] += total
        unit_count[unit][kind] += 1
        if kind == "SRAM (Liberty)":
            macros.append((instance, cell, total))

    # fixed SRAM estimate
    parts_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    fixed_mw = figures["power_mw"] - parts_mw
    table_mw = milliwatts(table_total)
    if abs(table_mw - parts_mw) > TOLERANCE_MW:
        fail(f"rows add up to {table_mw:.3f} mW, the run's internal, switching and leakage to {parts_mw:.3f} mW")
    if estimates:
        listed_mw = sum(estimates.get(cell, 0.0) for _, cell, _ in macros)
        if abs(listed_mw - fixed_mw) > TOLERANCE_MW:
            fail(f"the run adds {fixed_mw:.3f} mW to its rows, the limits' macro_mw give {listed_mw:.3f} mW")

    # the run's own groups
    # A clock gate may be timed as part of the tree or as a sequential cell,
    # so it is allowed in either group, all gates alike.
    def group_misses(gate_group):
        checks = (
            ("flops", figures["sequential_power_mw"], ("flops",) + (("clock gates",) if gate_group == "flops" else ())),
            ("clock tree", figures["clock_power_mw"],
             ("clock tree buffers",) + (("clock gates",) if gate_group == "clock tree" else ())),
            ("SRAMs", figures["macro_power_mw"] - fixed_mw, ("SRAM (Liberty)",)),
            ("other logic", figures["combinational_power_mw"],
             ("hold buffers", "repair buffers", "port buffers", "other logic")),
        )
        misses = []
        for name, expected_mw, kinds in checks:
            found_mw = milliwatts(sum(kind_power[kind] for kind in kinds))
            if abs(found_mw - expected_mw) > TOLERANCE_MW:
                misses.append(f"{name} add up to {found_mw:.3f} mW, the run's group to {expected_mw:.3f} mW")
        return misses

    misses = group_misses("clock tree")
    if misses and kind_count["clock gates"] and not group_misses("flops"):
        misses = []
    if misses:
        fail("; ".join(misses))

    print(f"run {arguments.run}")
    print(f"total {figures['power_mw']:.2f} mW = rows {table_mw:.2f} mW + fixed SRAM estimate {fixed_mw:.2f} mW")
    print()

    print("by kind                  cells       mW")
    for kind in KINDS:
        print(f"{kind:22} {kind_count[kind]:7d} {milliwatts(kind_power[kind]):8.2f}")
    print(f"{'SRAM fixed estimate':22} {len(macros):7d} {fixed_mw:8.2f}")
    print(f"{'total':22} {sum(kind_count.values()):7d} {table_mw + fixed_mw:8.2f}")
    print()

    print("SRAMs                               cell                 Liberty mW  fixed mW")
    for instance, cell, total in sorted(macros):
        fixed = estimates.get(cell)
        fixed_text = f"{fixed:9.2f}" if fixed is not None else "        -"
        print(f"{instance:35} {cell:20} {milliwatts(total):10.2f} {fixed_text}")
    print()

    fixed_by_unit = collections.defaultdict(float)
    for instance, cell, _ in macros:
        fixed_by_unit[unit_of(instance) or "unattributed"] += estimates.get(cell, 0.0)

    print("by unit               flops  flops mW   SRAM mW  fixed mW  clock gates  other cells  other mW   total mW")
    for unit in list(UNITS) + sorted(set(unit_power) - set(UNITS) - {PORTS, "unattributed"}) + [PORTS, "unattributed"]:
        if unit not in unit_power:
            continue
        power = unit_power[unit]
        count = unit_count[unit]
        other_kinds = [kind for kind in KINDS if kind not in ("flops", "SRAM (Liberty)", "clock gates")]
        print(f"{unit:20} {count['flops']:6d} {milliwatts(power['flops']):9.2f} "
              f"{milliwatts(power['SRAM (Liberty)']):9.2f} {fixed_by_unit[unit]:9.2f} {count['clock gates']:12d} "
              f"{sum(count[kind] for kind in other_kinds):12d} "
              f"{milliwatts(sum(power[kind] for kind in other_kinds)):9.2f} "
              f"{milliwatts(sum(power.values())) + fixed_by_unit[unit]:10.2f}")


if __name__ == "__main__":
    main()

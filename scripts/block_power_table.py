#!/usr/bin/env python3
"""Power of the block with its lanes by kind and by unit, from a top run and the lanes' own run."""

import argparse
import collections
import re
import sys
from pathlib import Path

import lane_power_table as lane_table
from lane_power_table import PHYSICAL, STANDARD_CELL, milliwatts

TOLERANCE_MW = 0.1

# Gated branches start at the gate roots (gates_*) and the pads after a gate
# (gateN_padN), which the sign-off counts in the clock network too.
TOP_CLOCK_TREE = re.compile(r"^(clkbuf_|trunk_|tap\d|region_|axi_root|gates_|gate\d+_pad)")
REPAIR = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew")

KINDS = (
    "lanes",
    "top SRAMs (Liberty)",
    "top SRAMs (fixed)",
    "flops",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "other logic",
)

UNITS = (
    ("lanes", ("u_lane",)),
    ("grid banks", ("u_grid", "g_grid_clock")),
    ("slot banks", ("u_slot", "g_slot_clock")),
    ("ingress", ("u_ingress",)),
    ("output paths", ("g_out",)),
    ("feeds and columns", ("g_column", "u_sym_start_west", "u_rst_n_west", "u_cfg_ack_west",
                           "u_cfg_rdata_west", "u_cg_read_back")),
    ("AXI and registers", ("u_axil", "u_regs")),
    ("sequencer and resets", ("u_sequencer", "u_core_reset", "u_axi_reset", "g_dac_reset")),
)
PORTS = "ports"
UNATTRIBUTED = "unattributed"

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
NETLIST_INSTANCE = re.compile(r"^ *(\S+) +(\\\S+|\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
NETLIST_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NETLIST_NET = re.compile(r"\\\S+|[^\s{},]+")


def fail(message):
    print(f"FAIL block_power_table: {message}")
    sys.exit(1)


# The lane table's readers stop through their module's fail, so send those
# stops through ours as well and keep one FAIL line for every refusal.
lane_table.fail = fail


def kind_of(instance, cell):
    if not STANDARD_CELL.search(cell):
        return "top SRAMs (Liberty)"
    base = STANDARD_CELL.sub("", cell)
    if lane_table.BUFFER.match(base) and "." not in instance and TOP_CLOCK_TREE.match(instance):
        return "clock tree buffers"
    if lane_table.BUFFER.match(base) and instance.startswith(REPAIR):
        return "repair buffers"
    return lane_table.kind_of(instance, cell)


def unit_of(instance):
    head = instance.split(".", 1)[0]
    if "." not in instance:
        if instance.startswith(("input", "output")) or (not instance.startswith("_") and "$" in instance):
            return PORTS
        head = instance
    stem = re.sub(r"(\[\d+\])+$|\d+$", "", head)
    for unit, heads in UNITS:
        if stem in heads or head in heads:
            return unit
    if "." in instance and head.startswith(("u_", "g_")):
        return stem
    return UNATTRIBUTED


def read_netlist(path):
    """Output nets of each standard cell, and the instances that load each net."""
    outputs = {}
    loads = collections.defaultdict(list)
    for match in NETLIST_INSTANCE.finditer(path.read_text()):
        cell, instance, pins = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        instance = instance.lstrip("\\")
        driven = []
        for pin, nets in NETLIST_PIN.findall(pins):
            names = [net.lstrip("\\") for net in NETLIST_NET.findall(nets)]
            if STANDARD_CELL.search(cell) and pin in OUTPUT_PINS:
                driven += names
            else:
                for net in names:
                    loads[net].append(instance)
        outputs[instance] = driven
    if not outputs:
        fail(f"{path}: no instances")
    return outputs, loads


def attribute(units, kinds, netlist):
    """Give an unattributed cell the unit that most of its loads belong to, repeated up the logic cones."""
    outputs, loads = netlist
    pending = [instance for instance, unit in units.items()
               if unit == UNATTRIBUTED and kinds[instance] not in ("clock tree buffers", "lanes")]
    while pending:
        left = []
        for instance in pending:
            votes = collections.Counter(
                units[load] for net in outputs.get(instance, ()) for load in loads.get(net, ())
                if units.get(load, UNATTRIBUTED) not in (UNATTRIBUTED, "lanes"))
            if votes:
                units[instance] = max(sorted(votes), key=votes.get)
            else:
                left.append(instance)
        if len(left) == len(pending):
            break
        pending = left


def checked_rows(run):
    rows = lane_table.read_rows(run / "power" / "instances.tsv")
    figures = lane_table.read_figures(run / "report.json")
    rows_mw = milliwatts(sum(values[3] for _, _, values in rows))
    parts_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(rows_mw - parts_mw) > TOLERANCE_MW:
        fail(f"{run}: rows add up to {rows_mw:.3f} mW, the run's internal, switching and leakage "
             f"to {parts_mw:.3f} mW")
    return rows, figures, rows_mw


def read_lane(run):
    rows, figures, rows_mw = checked_rows(run)
    srams = {instance: milliwatts(values[3]) for instance, cell, values in rows
             if not STANDARD_CELL.search(cell)}
    return {
        "run": run,
        "power_mw": figures["power_mw"],
        "rows_mw": rows_mw,
        "fixed_mw": figures["power_mw"] - rows_mw,
        "srams": srams,
    }


def read_block(run, lane_run, limits, lane_cell):
    rows, figures, rows_mw = checked_rows(run)
    lane = read_lane(lane_run)
    estimates = lane_table.read_macro_estimates(limits)

    cells = []
    for instance, cell, values in rows:
        total_mw = milliwatts(values[3])
        if PHYSICAL.match(instance) and total_mw == 0.0:
            continue
        cells.append((instance, cell, total_mw))
    kinds = {instance: "lanes" if cell == lane_cell else kind_of(instance, cell) for instance, cell, _ in cells}
    units = {instance: unit_of(instance) for instance, _, _ in cells}

    # Synthesized cells carry no hierarchy in their names, so when the run has
    # its netlist we follow each one to the loads it drives.
    netlist_path = run / "layout" / "final.v"
    if netlist_path.is_file():
        attribute(units, kinds, read_netlist(netlist_path))
    else:
        netlist_path = None

    kind_power = collections.defaultdict(float)
    kind_count = collections.Counter()
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.Counter()
    srams = {}
    lanes = []
    for instance, cell, total_mw in cells:
        kind = kinds[instance]
        unit = units[instance]
        unit_count[unit] += 1

        # lanes at their own run's power
        if kind == "lanes":
            if total_mw != 0.0:
                fail(f"{run}: lane {instance} has {total_mw:.3f} mW of its own in the rows")
            lanes.append(instance)
            kind_count["lanes"] += 1
            kind_power["lanes"] += lane["power_mw"]
            unit_power[unit]["lanes"] += lane["power_mw"]
            continue

        kind_power[kind] += total_mw
        kind_count[kind] += 1
        unit_power[unit][kind] += total_mw
        if kind == "top SRAMs (Liberty)":
            if cell not in estimates:
                fail(f"{limits} gives no fixed estimate for {cell} ({instance})")
            srams[instance] = (cell, total_mw, estimates[cell])
            kind_power["top SRAMs (fixed)"] += estimates[cell]
            kind_count["top SRAMs (fixed)"] += 1
            unit_power[unit]["top SRAMs (fixed)"] += estimates[cell]

    if not lanes:
        fail(f"{run}: no instance of {lane_cell}")

    # totals against the run
    table_mw = sum(kind_power.values())
    if abs(table_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{run}: the table adds up to {table_mw:.3f} mW, the run's power_mw is {figures['power_mw']:.3f} mW")
    macro_mw = kind_power["lanes"] + kind_power["top SRAMs (Liberty)"] + kind_power["top SRAMs (fixed)"]
    if abs(macro_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"{run}: lanes and SRAMs add up to {macro_mw:.3f} mW, the run's macro_power_mw is "
             f"{figures['macro_power_mw']:.3f} mW")

    # The sign-off may time a clock gate as part of the tree or as a sequential
    # cell, so gates may go with either group, all of them alike.
    def group_misses(gate_group):
        checks = (
            ("flops", figures["sequential_power_mw"],
             ("flops",) + (("clock gates",) if gate_group == "flops" else ())),
            ("clock tree", figures["clock_power_mw"],
             ("clock tree buffers",) + (("clock gates",) if gate_group == "clock tree" else ())),
            ("other logic", figures["combinational_power_mw"],
             ("hold buffers", "repair buffers", "port buffers", "other logic")),
        )
        misses = []
        for name, expected_mw, kinds in checks:
            found_mw = sum(kind_power[kind] for kind in kinds)
            if abs(found_mw - expected_mw) > TOLERANCE_MW:
                misses.append(f"{name} add up to {found_mw:.3f} mW, the run's group to {expected_mw:.3f} mW")
        return misses

    misses = group_misses("clock tree")
    if misses and kind_count["clock gates"] and not group_misses("flops"):
        misses = []
    if misses:
        fail(f"{run}: " + "; ".join(misses))

    return {
        "run": run,
        "power_mw": figures["power_mw"],
        "rows_mw": rows_mw,
        "lane": lane,
        "lanes": lanes,
        "srams": srams,
        "kind_power": kind_power,
        "kind_count": kind_count,
        "unit_power": unit_power,
        "unit_count": unit_count,
        "netlist": netlist_path,
    }


def sram_saving(block, baseline):
    """Power the SRAMs save against the baseline's Liberty figures, and the SRAMs the baseline lacks."""
    saving_mw = 0.0
    unmatched = []
    for instance, (_, liberty_mw, _) in block["srams"].items():
        if instance in baseline["srams"]:
            saving_mw += max(0.0, baseline["srams"][instance][1] - liberty_mw)
        else:
            unmatched.append(instance)
    lane_saving_mw = 0.0
    for instance, liberty_mw in block["lane"]["srams"].items():
        if instance in baseline["lane"]["srams"]:
            lane_saving_mw += max(0.0, baseline["lane"]["srams"][instance] - liberty_mw)
        else:
            unmatched.append(f"lane {instance}")
    return saving_mw + len(block["lanes"]) * lane_saving_mw, unmatched


def unit_order(block):
    named = [unit for unit, _ in UNITS]
    others = sorted(set(block["unit_count"]) - set(named) - {PORTS, UNATTRIBUTED})
    return named + others + [PORTS, UNATTRIBUTED]


def compare(value, baseline_value):
    if baseline_value is None:
        return ""
    return f" {baseline_value:10.2f} {value - baseline_value:+8.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="top run folder, such as build/signoff/umnak_mod")
    parser.add_argument("--lane-run", type=Path, required=True, help="the lanes' own run folder")
    parser.add_argument("--limits", type=Path, required=True, help="top limits file with [power] macro_mw")
    parser.add_argument("--lane-cell", default="umnak_lane", help="cell name of the lane at the top")
    parser.add_argument("--baseline", type=Path, help="top run folder to compare with")
    parser.add_argument("--baseline-lane-run", type=Path, help="the baseline's lane run folder")
    arguments = parser.parse_args()

    block = read_block(arguments.run, arguments.lane_run, arguments.limits, arguments.lane_cell)
    baseline = None
    if arguments.baseline:
        if not arguments.baseline_lane_run:
            fail("a baseline needs its lane run as well (--baseline-lane-run)")
        baseline = read_block(arguments.baseline, arguments.baseline_lane_run, arguments.limits,
                              arguments.lane_cell)

    lane = block["lane"]
    print(f"run {block['run']}, lanes from {lane['run']}")
    print(f"total {block['power_mw']:.2f} mW = rows {block['rows_mw']:.2f} mW + {len(block['lanes'])} lanes "
          f"at {lane['power_mw']:.2f} mW + fixed SRAM estimate {block['kind_power']['top SRAMs (fixed)']:.2f} mW")
    print(f"each lane {lane['power_mw']:.2f} mW = rows {lane['rows_mw']:.2f} mW (SRAMs "
          f"{sum(lane['srams'].values()):.2f} mW) + fixed SRAM estimate {lane['fixed_mw']:.2f} mW")
    if baseline:
        print(f"baseline {baseline['run']}, lanes from {baseline['lane']['run']}")
    if block["netlist"]:
        print(f"synthesized cells go to the unit of their loads in {block['netlist']}")
    else:
        print("note: the run has no layout/final.v, so synthesized cells stay unattributed")
    print()

    heading = "   baseline   change" if baseline else ""
    print(f"by kind                  cells       mW{heading}")
    for kind in KINDS:
        value = block["kind_power"][kind]
        reference = baseline["kind_power"][kind] if baseline else None
        print(f"{kind:22} {block['kind_count'][kind]:7d} {value:8.2f}{compare(value, reference)}")
    total_mw = sum(block["kind_power"].values())
    reference = sum(baseline["kind_power"].values()) if baseline else None
    cells = sum(block["kind_count"].values()) - block["kind_count"]["top SRAMs (fixed)"]
    print(f"{'total':22} {cells:7d} {total_mw:8.2f}{compare(total_mw, reference)}")
    print()

    print("top SRAMs                      cell                 Liberty mW  fixed mW" + (" baseline mW" if baseline else ""))
    for instance, (cell, liberty_mw, fixed_mw) in sorted(block["srams"].items()):
        line = f"{instance:30} {cell:20} {liberty_mw:10.2f} {fixed_mw:9.2f}"
        if baseline:
            reference = baseline["srams"].get(instance)
            line += f" {reference[1]:11.2f}" if reference else "           -"
        print(line)
    print()

    print("lane SRAMs, each lane            Liberty mW" + (" baseline mW" if baseline else ""))
    for instance, liberty_mw in sorted(lane["srams"].items()):
        line = f"{instance:32} {liberty_mw:10.2f}"
        if baseline:
            reference = baseline["lane"]["srams"].get(instance)
            line += f" {reference:11.2f}" if reference is not None else "           -"
        print(line)
    print()

    print(f"by unit                cells   lanes mW    SRAM mW   fixed mW  flops mW  other mW   total mW{heading}")
    for unit in unit_order(block):
        power = block["unit_power"][unit]
        if not block["unit_count"][unit]:
            continue
        other_mw = sum(value for kind, value in power.items()
                       if kind not in ("lanes", "top SRAMs (Liberty)", "top SRAMs (fixed)", "flops"))
        total = sum(power.values())
        reference = sum(baseline["unit_power"][unit].values()) if baseline else None
        print(f"{unit:20} {block['unit_count'][unit]:7d} {power['lanes']:10.2f} {power['top SRAMs (Liberty)']:10.2f} "
              f"{power['top SRAMs (fixed)']:10.2f} {power['flops']:9.2f} {other_mw:9.2f} {total:10.2f}"
              f"{compare(total, reference)}")
    print()

    if baseline:
        saving_mw, unmatched = sram_saving(block, baseline)
        print(f"without the SRAM saving {total_mw + saving_mw:.2f} mW (total {total_mw:.2f} mW + "
              f"{saving_mw:.2f} mW where an SRAM drew more Liberty power in {baseline['run']})")
        if unmatched:
            print(f"note: not in the baseline, so counted without a saving: {', '.join(unmatched)}")
    else:
        print("without the SRAM saving: no baseline run given")


if __name__ == "__main__":
    main()

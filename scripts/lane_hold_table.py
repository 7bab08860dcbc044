#!/usr/bin/env python3
"""Tables of the lanes' hold paths, flat against the lane alone and against the top over the lane's view."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")
LANE = re.compile(r"^(u_lane\d+)/(.*)$")
LANE_CLOCK_ROOT = "clkbuf_0_core_clk/A"


def fail(text):
    print(f"FAIL lane_hold: {text}")
    sys.exit(1)


def read_reports(path):
    reports = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("@@ "):
            name = line[3:].strip()
            reports[name] = []
        elif name is not None:
            reports[name].append(line)
    return reports


def parse(lines):
    """Times of one full_clock_expanded hold report, in ps."""
    path = {"launch": [], "capture": []}
    section = "launch"
    for line in lines:
        if line.startswith("Startpoint: "):
            path["start"] = line.split(": ", 1)[1].split(" (")[0].strip()
        elif line.startswith("Endpoint: "):
            path["end"] = line.split(": ", 1)[1].split(" (")[0].strip()
        if "(input port" in line and "end" not in path:
            path["start_port"] = True
        match = LINE.match(line)
        if not match:
            continue
        delay, time, text = match.groups()
        time = float(time)
        if text == "data arrival time" and section == "launch":
            path["arrival"] = time
            section = "capture"
        elif text == "data required time" and section == "capture":
            path["required"] = time
            section = "done"
        elif text.startswith("slack"):
            path["slack"] = time
        elif section == "capture" and text == "clock uncertainty":
            path["uncertainty"] = float(delay)
        elif section == "capture" and text == "clock reconvergence pessimism":
            path["crpr"] = float(delay)
        elif section == "capture" and text == "library hold time":
            path["hold"] = float(delay)
        elif section in ("launch", "capture"):
            path[section].append((time, text.split(" (")[0]))
    for key in ("start", "end", "arrival", "required", "slack"):
        if key not in path:
            fail(f"report of {path.get('end', '?')} has no {key}")
    path.setdefault("crpr", 0.0)
    path.setdefault("hold", 0.0)
    path.setdefault("uncertainty", 0.0)
    return path


def first(points, test):
    for time, pin in points:
        if test(pin):
            return time
    return None


def components(path):
    """Launch clock at the start, capture clock at the end, and the lane's own share of each."""
    start, end = path["start"], path["end"]
    if path.get("start_port"):
        launch = first(path["launch"], lambda pin: pin == "input external delay")
    else:
        launch = first(path["launch"], lambda pin: pin.startswith(start + "/"))
    capture = first(path["capture"], lambda pin: pin.startswith(end + "/"))
    if launch is None or capture is None:
        fail(f"cannot find the clock pins of {start} -> {end}")
    lane = LANE.match(end)
    prefix = lane.group(1) + "/" if lane else ""
    capture_root = first(path["capture"], lambda pin: pin == prefix + LANE_CLOCK_ROOT)
    launch_root = first(path["launch"], lambda pin: pin == prefix + LANE_CLOCK_ROOT)
    return {
        "data": path["arrival"] - launch,
        "clock": capture + path["crpr"] - launch,
        "crpr": path["crpr"],
        "hold": path["hold"],
        "capture_tree": None if capture_root is None else capture - capture_root,
        "launch_tree": None if launch_root is None else launch - launch_root,
    }


def inner_name(pin):
    match = LANE.match(pin)
    return match.group(2) if match else pin


def crossing(flat_path):
    """inside when both ends sit in one lane, across when the start is elsewhere"""
    start = LANE.match(flat_path["start"])
    end = LANE.match(flat_path["end"])
    if start and end and start.group(1) == end.group(1):
        return "inside"
    return "across"


def signoff_slacks(path):
    slacks = {}
    if path is None:
        return slacks
    if not path.exists():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
            slacks.setdefault(fields[5], 1000.0 * float(fields[4]))
    return slacks


def number(value):
    return "" if value is None else f"{value:+.2f}"


def endpoint_table(results, mode, corner, signoff):
    flat = read_reports(results / f"flat_{mode}_{corner}.rpt")
    lane = read_reports(results / f"lane_{mode}_{corner}.rpt")
    copies = {}
    for line in (results / f"lanes_{mode}_{corner}.tsv").read_text().splitlines():
        inner, names = line.split("\t")
        copies[inner] = names.split()
    if not flat:
        fail(f"no flat paths for {mode} {corner}")
    rows = []
    for end, lines in flat.items():
        inner = inner_name(end)
        if inner not in lane:
            fail(f"{inner} was not timed in the lane alone")
        flat_path, lane_path = parse(lines), parse(lane[inner])
        flat_parts, lane_parts = components(flat_path), components(lane_path)
        lanes = [name.replace("u_lane", "") for name in copies.get(inner, [])]
        rows.append({
            "endpoint": inner,
            "lanes": ",".join(lanes),
            "start": inner_name(flat_path["start"]),
            "flat": flat_path["slack"],
            "lane": lane_path["slack"],
            "signoff": signoff.get(inner),
            "kind": crossing(flat_path),
            "data": flat_parts["data"] - lane_parts["data"],
            "clock": flat_parts["clock"] - lane_parts["clock"],
            "hold": flat_parts["hold"] - lane_parts["hold"],
            "crpr_flat": flat_parts["crpr"],
            "crpr_lane": lane_parts["crpr"],
        })
    return rows


def boundary_table(results, mode, corner):
    pins = [line.split("\t") for line in (results / f"boundary_pins_{mode}_{corner}.tsv").read_text().splitlines()]
    views = read_reports(results / f"views_{mode}_{corner}.rpt")
    flat_lines = (results / f"boundary_{mode}_{corner}.tsv").read_text().splitlines()
    if len(pins) != len(views) or len(pins) != len(flat_lines):
        fail(f"{len(pins)} boundary pins, {len(views)} view paths and {len(flat_lines)} flat paths")
    flat = read_reports(results / f"boundary_{mode}_{corner}.rpt")
    flat_by_pin = {}
    for line in flat_lines:
        pin, end = line.split("\t")[:2]
        flat_by_pin[pin] = end
    rows = []
    for (pin, direction), (view_end, view_lines) in zip(pins, views.items()):
        view_path = parse(view_lines)
        flat_path = parse(flat[flat_by_pin[pin]])
        rows.append({
            "pin": pin,
            "direction": direction,
            "other": view_path["end"] if direction == "output" else view_path["start"],
            "view": view_path["slack"],
            "flat": flat_path["slack"],
            "crpr_view": view_path["crpr"],
            "crpr_flat": flat_path["crpr"],
        })
    return rows


def write_tables(results, mode, corner, endpoints, boundary):
    out = results / f"table_{mode}_{corner}.txt"
    with out.open("w") as stream:
        stream.write(f"Hold endpoints inside the lanes, {mode} {corner}, slack and flat minus lane in ps\n")
        stream.write("endpoint\tlanes\tstartpoint\tflat\tlane\tsignoff\tpath\tdata\tclock\thold\tcrpr_flat\tcrpr_lane\n")
        for row in endpoints:
            stream.write("\t".join([row["endpoint"], row["lanes"], row["start"], f"{row['flat']:.2f}", f"{row['lane']:.2f}",
                                    "" if row["signoff"] is None else f"{row['signoff']:.2f}", row["kind"],
                                    number(row["data"]), number(row["clock"]), number(row["hold"]),
                                    f"{row['crpr_flat']:.2f}", f"{row['crpr_lane']:.2f}"]) + "\n")
        stream.write(f"\nLane boundary, {mode} {corner}, the top over the lane's view against flat, in ps\n")
        stream.write("pin\tdirection\tother end\tview\tflat\tview-flat\tcrpr_view\tcrpr_flat\n")
        for row in boundary:
            stream.write("\t".join([row["pin"], row["direction"], row["other"], f"{row['view']:.2f}", f"{row['flat']:.2f}",
                                    number(row["view"] - row["flat"]), f"{row['crpr_view']:.2f}",
                                    f"{row['crpr_flat']:.2f}"]) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff", type=Path, help="the lane sign-off's sta.tsv of this mode and corner")
    args = parser.parse_args()

    endpoints = endpoint_table(args.results, args.mode, args.corner, signoff_slacks(args.signoff))
    boundary = boundary_table(args.results, args.mode, args.corner)
    out = write_tables(args.results, args.mode, args.corner, endpoints, boundary)

    inside = [row for row in endpoints if row["kind"] == "inside"]
    across = [row for row in endpoints if row["kind"] == "across"]
    for name, rows in (("inside", inside), ("across", across)):
        if not rows:
            continue
        spread = max(abs(row["flat"] - row["lane"]) for row in rows)
        print(f"lane_hold {args.mode} {args.corner}: {len(rows)} endpoints {name}, worst "
              f"{min(row['flat'] for row in rows):+.2f} ps flat, {min(row['lane'] for row in rows):+.2f} ps alone, "
              f"largest difference {spread:.2f} ps")
    inputs = [row["view"] - row["flat"] for row in boundary if row["direction"] == "input"]
    outputs = [row["view"] - row["flat"] for row in boundary if row["direction"] == "output"]
    for name, values in (("inputs", inputs), ("outputs", outputs)):
        if values:
            print(f"lane_hold {args.mode} {args.corner}: view minus flat at lane {name} "
                  f"{min(values):+.2f} to {max(values):+.2f} ps over {len(values)} pins")
    print(f"lane_hold {args.mode} {args.corner}: table in {out}")


if __name__ == "__main__":
    main()

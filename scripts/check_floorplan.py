#!/usr/bin/env python3
"""Holds a placed lane or top to its floorplan, pin plan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Side that a macro's pins face after placement, from their side in the LEF.
TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}

LANE_PIN_SIDES = [
    (("feed_*", "prm_*"), "W"),
    (("out_*", "stat_*"), "N"),
    (("cfg_*", "sym_start", "rst_n", "scan_*", "core_clk"), "S"),
]
TOP_PIN_SIDES = [
    (("s_axis_*", "s_axil_*"), "W"),
    (("dac_*",), "E"),
]
LEVEL_LAYERS = {"lane": ("M6", "M6"), "top": ("M7", "M9")}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []
        self.checks = 0

    def check(self, condition, key, message):
        self.checks += 1
        if not condition:
            self.items.append((key, message))
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size, class and signal pin side of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sides = defaultdict(int)
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if not rect:
                    continue
                x = (float(rect.group(1)) + float(rect.group(3))) / 2
                y = (float(rect.group(2)) + float(rect.group(4))) / 2
                distances = {"W": x, "E": width - x, "S": y, "N": height - y}
                sides[min(distances, key=distances.get)] += 1
            pin_side = max(sides, key=sides.get) if sides else None
            masters[name] = {"width": width, "height": height,
                             "class": kind.group(1) if kind else "", "pin_side": pin_side}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            continue
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section("PINS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    supply_layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", "\n".join(
        statement for statement in section("PINS") if "+ SPECIAL" in statement)))

    nets = {}
    for statement in section("NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        connections = [(unescape(instance), pin) for instance, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[unescape(match.group(1))] = connections
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    side = masters[component["master"]]["pin_side"]
    return TURN.get(component["orient"], {}).get(side)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-3


def free_rows(macro_box, side, others, core):
    """Distance from one side of a macro to the next macro or the core edge."""
    lx, ly, ux, uy = macro_box
    if side == "W":
        edge = core[0]
        for other in others:
            if overlap(ly, uy, other[1], other[3]) and other[2] <= lx + 1e-3:
                edge = max(edge, other[2])
        return lx - edge, edge != core[0]
    edge = core[2]
    for other in others:
        if overlap(ly, uy, other[1], other[3]) and other[0] >= ux - 1e-3:
            edge = min(edge, other[0])
    return edge - ux, edge != core[2]


def edge_of(pin, die):
    lx, ly, ux, uy = die
    distances = {"W": pin["x"] - lx, "E": ux - pin["x"], "S": pin["y"] - ly, "N": uy - pin["y"]}
    return min(distances, key=distances.get)


def check_common(level, design, masters, settings, failures):
    die = design["die"]
    margin = float(settings.get("core_margin", 0))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    halo = float(settings["macro_halo"])
    least_rows = float(settings["min_tapped_row"])

    # Routing layers
    signal_top, supply_top = LEVEL_LAYERS[level]
    failures.check(settings.get("max_layer") == signal_top, "layers",
                   "settings route signals up to %s, the plan says %s" % (settings.get("max_layer"), signal_top))
    failures.check(settings.get("grid_pin_layer") == supply_top, "layers",
                   "supply pins on %s, the plan says %s" % (settings.get("grid_pin_layer"), supply_top))
    for name, pin in design["pins"].items():
        if pin["layer"] in LAYER_ORDER:
            failures.check(LAYER_ORDER.index(pin["layer"]) <= LAYER_ORDER.index(signal_top), "layers",
                           "pin %s on %s, above %s" % (name, pin["layer"], signal_top))
    for layer in design["supply_layers"]:
        failures.check(layer == supply_top, "layers", "supply pin on %s, the plan says %s" % (layer, supply_top))

    # Every cell placed
    for name, component in design["components"].items():
        if not failures.check(component["x"] is not None, "placed", "%s is not placed" % name):
            return core, {}
        failures.check(component["master"] in masters, "views", "no LEF for %s" % component["master"])

    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    boxes = {name: box(component, masters) for name, component in macros.items()}

    # Macros inside the core, clear of each other
    names = sorted(boxes)
    for name in names:
        lx, ly, ux, uy = boxes[name]
        failures.check(lx >= core[0] - 1e-3 and ly >= core[1] - 1e-3 and ux <= core[2] + 1e-3
                       and uy <= core[3] + 1e-3, "macros", "%s lies outside the core" % name)
        failures.check(macros[name]["orient"] in TURN, "orientation",
                       "%s is turned %s" % (name, macros[name]["orient"]))
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            failures.check(not (overlap(a[0], a[2], b[0], b[2]) and overlap(a[1], a[3], b[1], b[3])),
                           "macros", "%s overlaps %s" % (first, second))

    # Rows beside macros: none, or enough for taps, and enough on the pin side
    for name in names:
        others = [boxes[other] for other in names if other != name]
        side = pin_side(macros[name], masters)
        for edge in ("W", "E"):
            gap, toward_macro = free_rows(boxes[name], edge, others, core)
            rows = gap - halo - (halo if toward_macro else 0)
            if edge == side:
                failures.check(rows >= least_rows, "pin side",
                               "%s has %.2f um of rows beside its pins" % (name, rows))
            elif rows > 0:
                failures.check(rows >= least_rows, "rows",
                               "%s leaves a %.2f um strip of rows on its %s side" % (name, rows, edge))

    # Halos are kept free of cells
    cells = [(name, component) for name, component in design["components"].items()
             if name not in macros and component["master"] in masters]
    for name, component in cells:
        lx, ly, ux, uy = box(component, masters)
        for macro, (mx, my, mux, muy) in boxes.items():
            if overlap(lx, ux, mx - halo, mux + halo) and overlap(ly, uy, my - halo, muy + halo):
                failures.check(False, "halo", "%s stands in the halo of %s" % (name, macro))
    return core, boxes


def check_pin_sides(design, rules, failures):
    for patterns, side in rules:
        for name, pin in design["pins"].items():
            base = name.split("[")[0]
            if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
                if pin["x"] is None:
                    failures.check(False, "pins", "%s is not placed" % name)
                    continue
                found = edge_of(pin, design["die"])
                failures.check(found == side, "pins", "%s is on the %s edge, the plan says %s" % (name, found, side))


def trace_clock(net, design, drivers):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(64):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = design["pin_net"].get((driver, "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = design["pin_net"].get((driver, "A"))
        else:
            return None
    return None


def check_scan(design, settings, failures):
    chains = int(settings["scan_chains"])
    clock = settings["scan_clock"]
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    design["pin_net"] = pin_net
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                drivers[net] = instance

    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    # Spare flops are plain flops on purpose and stay out of the chains.
    spare = settings.get("spare_prefix")
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])
             and not (spare and name.startswith(spare + "_"))]
    failures.check(not plain, "scan", "%d flops are not scan flops, such as %s" % (len(plain), plain[:3]))
    failures.check(flops, "scan", "the design holds no scan flops")

    # A chain may pass buffers and inverters that repair put on a flop's output.
    loads = defaultdict(list)
    followers = defaultdict(list)
    for (instance, pin), net in pin_net.items():
        if pin == "SI" and instance in flops:
            loads[net].append(instance)
        elif pin == "A" and instance in components and re.match(r"(BUF|INV)", components[instance]["master"]):
            followers[net].append(pin_net.get((instance, "Y")))

    def next_flops(net):
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            found += loads.get(current, [])
            pending += followers.get(current, [])
        return found

    def reaches(net, port):
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            if ("PIN", port) in design["nets"].get(current, []):
                return True
            pending += followers.get(current, [])
        return False

    seen = set()
    for chain in range(chains):
        start = pin_net.get(("PIN", "scan_in[%d]" % chain))
        end = "scan_out[%d]" % chain
        net, length, clocks, ended = start, 0, set(), False
        while net is not None and length <= len(flops):
            if length > 0 and reaches(net, end):
                ended = True
                break
            following = next_flops(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                break
            seen.add(flop)
            clocks.add(trace_clock(pin_net.get((flop, "CLK")), design, drivers))
            net = pin_net.get((flop, "QN"))
            length += 1
        failures.check(ended, "scan", "chain %d does not run from scan_in[%d] to %s" % (chain, chain, end))
        failures.check(clocks == {clock}, "scan", "chain %d is clocked by %s, not %s alone"
                       % (chain, sorted(str(found) for found in clocks), clock))
    failures.check(len(seen) == len(flops), "scan",
                   "%d of %d scan flops are on the %d chains" % (len(seen), len(flops), chains))


def check_lane(design, masters, settings, core, boxes, failures):
    components = design["components"]
    by_master = defaultdict(list)
    for name in boxes:
        by_master[components[name]["master"]].append(name)
    buffers = by_master.get(settings["buffer_master"], [])
    if not failures.check(len(buffers) == 3, "macros", "%d symbol buffers, not 3" % len(buffers)):
        return
    halo = float(settings["macro_halo"])

    # North band, flush with the outer edge
    for name in buffers:
        failures.check(core[3] - boxes[name][3] < 2 * halo, "floorplan",
                       "%s stands %.2f um below the outer edge" % (name, core[3] - boxes[name][3]))

    # Two buffers face the logic column from either side, the third stands
    # back to back with one of them.
    ordered = sorted(buffers, key=lambda name: boxes[name][0])
    sides = [pin_side(components[name], masters) for name in ordered]
    facing = None
    for index in range(2):
        if sides[index] == "E" and sides[index + 1] == "W":
            facing = index
    if failures.check(facing is not None, "orientation",
                      "no two buffers face one column: pins face %s from west to east" % "".join(sides)):
        back = ordered[2] if facing == 0 else ordered[0]
        partner = ordered[1] if facing == 0 else ordered[1]
        back_side = pin_side(components[back], masters)
        away = "E" if facing == 0 else "W"
        touching = min(abs(boxes[back][0] - boxes[partner][2]), abs(boxes[back][2] - boxes[partner][0]))
        failures.check(back_side == away and touching < 0.1, "orientation",
                       "%s does not stand back to back with %s" % (back, partner))

    # Twiddle and coefficient memories in the south band
    band = min(boxes[name][1] for name in buffers)
    for master in (settings["twiddle_master"], settings["coef_master"]):
        found = by_master.get(master, [])
        failures.check(len(found) == 1, "macros", "%d instances of %s, not 1" % (len(found), master))
        for name in found:
            failures.check(boxes[name][3] <= band + 1e-3, "floorplan", "%s is not in the south band" % name)

    # Pin plan, clock at the middle of the inner edge
    check_pin_sides(design, LANE_PIN_SIDES, failures)
    clock = design["pins"].get("core_clk")
    width = design["die"][2] - design["die"][0]
    if failures.check(clock is not None and clock["x"] is not None, "pins", "core_clk is not placed"):
        failures.check(abs(clock["x"] - width / 2) <= 0.05 * width, "pins",
                       "core_clk stands %.1f um from the middle of the inner edge" % (clock["x"] - width / 2))

    check_scan(design, settings, failures)


def check_top(design, masters, settings, core, boxes, failures):
    components = design["components"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings["aspect_ratio"])
    channel = float(settings["channel"])
    halo = float(settings["macro_halo"])
    least_rows = float(settings["min_tapped_row"])
    failures.check(abs(width / height - ratio) < 0.01 * ratio, "outline",
                   "the die is %.1f x %.1f um, not %.0f:1" % (width, height, ratio))

    lanes, banks = {}, {}
    for name in boxes:
        master = components[name]["master"]
        match = re.search(settings["lane_pattern"].strip("^$"), name)
        if master == settings["lane_master"] and match:
            lanes[int(match.group(1))] = name
        match = re.search(settings["grid_pattern"], name)
        if master == settings["grid_master"] and match:
            banks[int(match.group(1))] = name
    if not failures.check(sorted(lanes) == list(range(8)), "macros", "lanes found: %s" % sorted(lanes)):
        return
    failures.check(sorted(banks) == list(range(8)), "macros", "grid banks found: %s" % sorted(banks))

    # Two rows of four, west to east, south row mirrored
    for number, name in lanes.items():
        expected = "N" if number < 4 else "FS"
        failures.check(components[name]["orient"] == expected, "orientation",
                       "%s is %s, not %s" % (name, components[name]["orient"], expected))
        if number % 4:
            failures.check(boxes[name][0] > boxes[lanes[number - 1]][0], "floorplan",
                           "%s is not east of %s" % (name, lanes[number - 1]))
    north_bottom = min(boxes[lanes[number]][1] for number in range(4))
    north_top = max(boxes[lanes[number]][3] for number in range(4))
    south_bottom = min(boxes[lanes[number]][1] for number in range(4, 8))
    south_top = max(boxes[lanes[number]][3] for number in range(4, 8))

    # Plain channels
    for label, gap in (("center", north_bottom - south_top), ("north", die[3] - north_top),
                       ("south", south_bottom - die[1])):
        failures.check(0 < gap <= channel + 1e-3, "channels", "the %s channel is %.2f um wide" % (label, gap))

    # Each bank west of its lane, pins facing it, with tapped rows between
    for number, bank in banks.items():
        lane = boxes[lanes[number]]
        failures.check(pin_side(components[bank], masters) == "E", "orientation",
                       "%s has its pins on the %s side" % (bank, pin_side(components[bank], masters)))
        failures.check(overlap(boxes[bank][1], boxes[bank][3], lane[1], lane[3]), "floorplan",
                       "%s is not beside %s" % (bank, lanes[number]))
        rows = lane[0] - boxes[bank][2] - 2 * halo
        failures.check(least_rows <= rows, "bank gap",
                       "%s leaves %.2f um of rows before %s" % (bank, rows, lanes[number]))

    # Pin plan
    check_pin_sides(design, TOP_PIN_SIDES, failures)
    previous = None
    for number in range(8):
        heights = [pin["y"] for name, pin in design["pins"].items()
                   if re.fullmatch(r"dac_(data%d\[\d+\]|valid%d|clk%d)" % (number, number, number), name)
                   and pin["y"] is not None]
        if failures.check(heights, "pins", "no converter ports of lane %d" % number):
            middle = sum(heights) / len(heights)
            failures.check(previous is None or middle < previous, "pins",
                           "converter ports of lane %d are not south of lane %d's" % (number, number - 1))
            previous = middle
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if not match or pin["x"] is None:
            continue
        chain = int(match.group(2))
        if chain < 32:
            expected = "N" if chain // 4 < 4 else "S"
        elif chain >= 40:
            expected = "E"
        else:
            expected = "W"
        found = edge_of(pin, die)
        failures.check(found == expected, "pins", "%s is on the %s edge, the plan says %s" % (name, found, expected))
    west = float(settings["west_region"])
    for clock in ("core_clk", "axi_clk"):
        pin = design["pins"].get(clock)
        if failures.check(pin is not None and pin["x"] is not None, "pins", "%s is not placed" % clock):
            failures.check(pin["x"] - die[0] <= west and pin["y"] - die[1] <= west, "pins",
                           "%s is not at the south-west corner" % clock)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 2

    failures = Failures()
    try:
        core, boxes = check_common(arguments.level, design, masters, settings, failures)
        if boxes:
            if arguments.level == "lane":
                check_lane(design, masters, settings, core, boxes, failures)
            else:
                check_top(design, masters, settings, core, boxes, failures)
    except KeyError as error:
        print("check_floorplan: missing setting or object %s" % error)
        return 2

    for key, message in failures.items:
        print("FAIL %s: %s" % (key, message))
    print("check_floorplan %s: %d checks, %d failed" % (arguments.level, failures.checks, len(failures.items)))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

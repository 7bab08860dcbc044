"""Random-pattern view of the AXI4-Lite slave's logic in the flat top netlist.

Every net between the u_axil registers and the ports is simulated with
biased random patterns, and nets whose function equals one of the decode
functions of the RTL are listed with their loads. With --patch, the same
patterns are run through the netlist with the given nets ORed with the word 9
decode, to compare against the unpatched netlist seen at word 8.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

import netlist_reader

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7") + "/lib/NLDM"
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def liberty_functions():
    functions = {}
    files = glob.glob(PLATFORM + "/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)
    return compile(text, function, "eval")


def address_patterns(rng):
    """Addresses biased towards the top window and the lane windows."""
    values = []
    for _ in range(WIDTH):
        kind = rng.randrange(4)
        if kind == 0:
            values.append(rng.randrange(1 << 14))
        elif kind == 1:
            values.append(rng.randrange(64))
        elif kind == 2:
            values.append(rng.choice([4, 5, 6, 7, 8, 9, 10, 3, 0, 1, 63, 41, 9, 9]))
        else:
            values.append((rng.randrange(11) << 10) | rng.randrange(1 << 10))
    return values


def pack(values, bit):
    word = 0
    for index, value in enumerate(values):
        word |= ((value >> bit) & 1) << index
    return word


class Cone:
    def __init__(self, path):
        with open(path) as handle:
            modules = netlist_reader.parse(handle.read())
        self.module = modules["umnak_mod"]
        self.functions = liberty_functions()
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for master, name, connections in self.module.instances:
            self.instances[name] = (master, connections)
            outputs = self.outputs(master)
            for pin, bits in connections.items():
                for bit in bits:
                    if pin in outputs:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.compiled = {}

    def outputs(self, master):
        pins = self.functions.get(master)
        if pins is None:
            return {"QN", "Q", "Y", "CON", "SN"} | {"rd_out"}
        return set(pins) | ({"QN", "Q"} if master.startswith(("SDF", "DFF")) else set())

    def is_register(self, name):
        master = self.instances[name][0]
        return master.startswith(("SDF", "DFF", "ASYNC"))

    def evaluate(self, leaves):
        """Values of every net reached from the leaves through combinational cells."""
        values = dict(leaves)
        order = []
        seen = set()

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen or current in values:
                    continue
                seen.add(current)
                driver = self.driver.get(current)
                if driver is None or self.is_register(driver[0]):
                    continue
                stack.append((current, True))
                master, connections = self.instances[driver[0]]
                for pin, bits in connections.items():
                    if pin != driver[1]:
                        stack.extend((bit, False) for bit in bits)
        return values, order, visit

    def compute(self, values, order):
        for net in order:
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            function = self.functions[master][pin]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_expression(function)
            inputs = {p: values.get(bits[0], 0) for p, bits in connections.items() if bits}
            values[net] = eval(self.compiled[key], {}, {"v": inputs}) & MASK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--patch", nargs="*", default=[],
                        help="nets to OR with word 9 (NAME) or AND with not word 9 (!NAME)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    cone = Cone(arguments.netlist)

    # Register outputs, ports and macro outputs are the leaves
    registers = {}
    for name, (master, connections) in cone.instances.items():
        if cone.is_register(name):
            match = re.match(r"([^$]*)\$", name)
            registers[match.group(1) if match else name] = connections
    axil = {name: connections for name, connections in registers.items() if name.startswith("u_axil.")}
    print("u_axil registers", len(axil))

    def leaves(addresses, state_values):
        values = {"1'b0": 0, "1'b1": MASK}
        for name, connections in registers.items():
            if name.startswith("u_axil.access_addr["):
                bit = int(name.split("[")[1].rstrip("]"))
                true = pack(addresses, bit - 2)
            elif name.startswith("u_axil.state["):
                true = pack(state_values, int(name.split("[")[1].rstrip("]")))
            else:
                true = rng.getrandbits(WIDTH)
            for pin in ("QN", "Q"):
                for net in connections.get(pin, []):
                    values[net] = true ^ MASK if pin == "QN" else true
        for port, direction in cone.module.directions.items():
            if direction == "input":
                for bit in cone.module.bits(port):
                    values[bit] = 0 if port in ("scan_en", "scan_mode") else rng.getrandbits(WIDTH)
        for net, (name, pin) in cone.driver.items():
            if net not in values and (cone.instances[name][0] not in cone.functions
                                      or cone.is_register(name)):
                values[net] = rng.getrandbits(WIDTH)
        return values

    addresses = address_patterns(rng)
    state_values = [rng.choice([3, 3, 3, 4, 0, 1, 2, 5]) for _ in range(WIDTH)]
    base = leaves(addresses, state_values)
    values, order, visit = cone.evaluate(base)
    targets = []
    for name, connections in axil.items():
        for bit in connections.get("D", []):
            targets.append((name, bit))
            visit(bit)
    cone.compute(values, order)
    cone_nets = order

    # Decode functions of the RTL
    def field(function):
        word = 0
        for index, address in enumerate(addresses):
            if function(address):
                word |= 1 << index
        return word

    def top_window(a):
        return (a >> 6) == 0

    def word(a):
        return a & 63

    def lane_window(a):
        return 1 <= (a >> 10) <= 8

    def broadcast(a):
        return (a >> 10) == 9

    reference = {
        "core_register": field(lambda a: top_window(a) and 4 <= word(a) <= 8),
        "core_register_new": field(lambda a: top_window(a) and 4 <= word(a) <= 9),
        "core_access": field(lambda a: (top_window(a) and 4 <= word(a) <= 8) or lane_window(a) or broadcast(a)),
        "core_access_new": field(lambda a: (top_window(a) and 4 <= word(a) <= 9) or lane_window(a) or broadcast(a)),
        "word9": field(lambda a: a == 9),
        "word8": field(lambda a: a == 8),
        "top_window": field(top_window),
    }
    print("nets in the cone", len(cone_nets))
    for net in cone_nets:
        for label, function in reference.items():
            for polarity, value in (("", function), ("!", function ^ MASK)):
                if values[net] == value:
                    loads = ["%s/%s(%s)" % (name, pin, cone.instances[name][0]) for name, pin in cone.loads.get(net, [])]
                    print("%s%s = %s  driver %s  loads %s" % (polarity, label, net, cone.driver[net], " ".join(loads)))

    nine = sum(1 for address in addresses if address == 9)
    eight = sum(1 for address in addresses if address == 8)
    print("patterns at word 9: %d, at word 8: %d" % (nine, eight))

    if arguments.patch:
        # The unpatched netlist at word 8 against the patched one at word 9,
        # on the same patterns otherwise
        moved = [8 if address == 9 else address for address in addresses]
        rng_state = rng.getstate()
        nets = {net.lstrip("!"): net.startswith("!") for net in arguments.patch}

        def run(run_addresses, patch):
            rng.setstate(rng_state)
            local = leaves(run_addresses, state_values)
            order_values, order_list, order_visit = cone.evaluate(local)
            for _, bit in targets:
                order_visit(bit)
            word9 = 0
            for index, address in enumerate(run_addresses):
                if address == 9:
                    word9 |= 1 << index
            if patch:
                # Evaluate in order, overriding the patched nets as they come
                for net in order_list:
                    cone.compute(order_values, [net])
                    if net in nets:
                        if nets[net]:
                            order_values[net] &= word9 ^ MASK
                        else:
                            order_values[net] |= word9
            else:
                cone.compute(order_values, order_list)
            return order_values

        old = run(moved, False)
        new = run(addresses, True)
        differences = 0
        for name, bit in targets:
            if name.startswith(("u_axil.access_addr[", "u_axil.req_offset[")):
                continue
            if old[bit] != new[bit]:
                differences += 1
                print("differs: %s (%d patterns)" % (name, bin(old[bit] ^ new[bit]).count("1")))
        print("registers that differ from the old netlist at word 8: %d" % differences)
        sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of a final netlist."""

import argparse
import json
import os
import random
import re
import sys

from netlist_reader import NetlistError, parse

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
FOLLOWERS = {r"^(BUF|HB)": False, r"^(INV|CKINV)": True}
CYCLES_AFTER = 256


class CannotRun(Exception):
    pass


def read_models(paths):
    """Output pins of every cell and SRAM model."""
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", match.group(2)):
                for item in declaration.split(","):
                    words = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", item).split()
                    if not words or words[0] in ("input", "inout"):
                        break
                    names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.inside = {}
        self.views = {}

    def view(self, name):
        """Loads of each net, with the nets that assigns join taken as one."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            alias[root(left)] = root(right)
        loads = {}
        for master, instance, connections in module.instances:
            for pin, bits in connections.items():
                if master in self.modules:
                    direction = self.modules[master].directions.get(pin)
                    if direction is None:
                        raise CannotRun("%s has no port %s" % (master, pin))
                    names = self.modules[master].bits(pin)
                    if len(names) != len(bits):
                        raise CannotRun("%s.%s connects %d bits to %d" % (instance, pin, len(bits), len(names)))
                    if direction == "input":
                        for inner, bit in zip(names, bits):
                            loads.setdefault(root(bit), []).append((master, instance, inner))
                    continue
                if master not in self.outputs:
                    raise CannotRun("no model for %s (%s)" % (master, instance))
                if pin not in self.outputs[master]:
                    for bit in bits:
                        loads.setdefault(root(bit), []).append((master, instance, pin))
        ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                ports.setdefault(root(bit), []).append(bit)
        self.views[name] = (root, loads, ports)
        return self.views[name]

    def next_step(self, module_name, net, end):
        """Where a chain goes from a net: the scan flops, block inputs or the end port that it reaches."""
        root, loads, ports = self.view(module_name)
        found = []
        pending = [(root(net), False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if end in ports.get(current, []):
                found.append(("end", end, None, inverted))
            for master, instance, pin in loads.get(current, []):
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", instance, (master, pin), inverted))
                    continue
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, master, inverted))
                    continue
                for pattern, flips in FOLLOWERS.items():
                    if re.match(pattern, master) and pin == "A":
                        pending.append((self.output_net(module_name, instance, "Y"), inverted != flips))
        return found

    def output_net(self, module_name, instance, pin):
        root = self.view(module_name)[0]
        for _, _, connections in self.instance_index(module_name).get(instance, []):
            bits = connections.get(pin, [])
            if len(bits) == 1:
                return root(bits[0])
        return None

    def instance_index(self, module_name):
        key = ("index", module_name)
        if key not in self.views:
            index = {}
            for master, name, connections in self.modules[module_name].instances:
                index.setdefault(name, []).append((master, name, connections))
            self.views[key] = index
        return self.views[key]

    def trace(self, module_name, chain):
        """Length and inversion of one chain from scan_in[chain] to scan_out[chain]."""
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        net = start
        length = 0
        inverted = False
        limit = sum(len(module.instances) for module in self.modules.values())
        while length <= limit:
            found = self.next_step(module_name, net, end)
            if len(found) != 1:
                places = ", ".join("%s %s" % (kind, name) for kind, name, _, _ in found) or "nothing"
                raise CannotRun("chain %d of %s leads after %d flops to %s" % (chain, module_name, length, places))
            kind, name, detail, flipped = found[0]
            inverted ^= flipped
            if kind == "end":
                return length, inverted
            if kind == "flop":
                length += 1
                inverted ^= True
                net = self.output_net(module_name, name, "QN")
            else:
                master, pin = detail
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                if (master, inner) not in self.inside:
                    self.inside[(master, inner)] = self.trace(master, inner)
                inner_length, inner_inverted = self.inside[(master, inner)]
                length += inner_length
                inverted ^= inner_inverted
                net = self.block_output(module_name, name, master, inner)
            if net is None:
                raise CannotRun("chain %d of %s stops at %s" % (chain, module_name, name))
        raise CannotRun("chain %d of %s loops" % (chain, module_name))

    def block_output(self, module_name, instance, master, inner):
        root = self.view(module_name)[0]
        for _, _, connections in self.instance_index(module_name).get(instance, []):
            names = self.modules[master].bits("scan_out")
            bits = connections.get("scan_out", [])
            if len(bits) == len(names):
                return root(bits[names.index("scan_out[%d]" % inner)])
        return None


def testbench(top, module, clocks, chains, cycles, stimulus):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(".%s(clock)" % port)
        elif port in ("scan_en", "scan_mode"):
            connections.append(".%s(1'b1)" % port)
        elif port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            connections.append(".%s('0)" % port)
    return """// Scan shift of every chain of %(top)s, written by scripts/scan_flush.py
`timescale 1ns/1ps
module scan_flush_tb;
  logic clock = 1'b0;
  logic [%(last)d:0] scan_in = '0;
  wire [%(last)d:0] scan_out;
  logic [%(last)d:0] pattern [0:%(end)d];

  %(top)s dut (
    %(connections)s
  );

  always #5 clock = ~clock;

  initial begin
    $readmemh("%(stimulus)s", pattern);
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      @(negedge clock);
      $display("out %%0d %%b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("done");
    $finish;
  end
endmodule
""" % {"last": chains - 1, "end": cycles - 1, "top": top, "cycles": cycles, "stimulus": stimulus,
       "connections": ",\n    ".join(connections)}


def prepare(arguments):
    """Trace the chains, then write the testbench, its pattern and its file list."""
    os.makedirs(arguments.work, exist_ok=True)
    outputs = read_models(arguments.model)
    modules = {}
    for path in arguments.netlist:
        with open(path) as stream:
            parse(stream.read(), modules)
    if arguments.top not in modules:
        raise CannotRun("no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))

    tracer = Tracer(modules, outputs)
    chains = []
    for chain in range(arguments.chains):
        try:
            length, inverted = tracer.trace(arguments.top, chain)
            chains.append({"length": length, "inverted": inverted})
        except CannotRun as error:
            chains.append({"error": str(error)})
    lengths = [chain["length"] for chain in chains if "length" in chain]
    if not lengths:
        raise CannotRun("no chain could be traced: %s" % chains[0]["error"])

    # Random bits from a fixed seed, long enough to fill the longest chain and then some
    cycles = max(lengths) + CYCLES_AFTER
    generator = random.Random(1)
    pattern = [generator.getrandbits(arguments.chains) for _ in range(cycles)]
    stimulus = os.path.abspath(os.path.join(arguments.work, "pattern.hex"))
    with open(stimulus, "w") as stream:
        width = (arguments.chains + 3) // 4
        stream.write("".join("%0*x\n" % (width, value) for value in pattern))
    bench = os.path.abspath(os.path.join(arguments.work, "scan_flush_tb.sv"))
    with open(bench, "w") as stream:
        stream.write(testbench(arguments.top, modules[arguments.top], set(arguments.clock),
                               arguments.chains, cycles, stimulus))
    with open(os.path.join(arguments.work, "files.f"), "w") as stream:
        for path in arguments.model + arguments.netlist + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    with open(os.path.join(arguments.work, "chains.json"), "w") as stream:
        json.dump({"top": arguments.top, "chains": chains, "pattern": pattern}, stream)
    print("scan_flush %s: %d chains traced, %d cycles to simulate" % (arguments.top, len(lengths), cycles))


def judge(arguments):
    """Each bit must come out its chain's length later, inverted once per inverting stage."""
    try:
        with open(os.path.join(arguments.work, "chains.json")) as stream:
            traced = json.load(stream)
        with open(arguments.log) as stream:
            log = stream.read()
    except (OSError, ValueError) as error:
        raise CannotRun(str(error))
    top, chains, pattern = traced["top"], traced["chains"], traced["pattern"]
    cycles = len(pattern)
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^out (\d+) ([01xzXZ]+)$", log, re.M)}
    if "done" not in log.split() or len(samples) != cycles:
        raise CannotRun("the simulation stopped early, %d of %d cycles, see %s" % (len(samples), cycles, arguments.log))

    failed = False
    for chain, entry in enumerate(chains):
        if "error" in entry:
            print("FAIL scan_flush %s chain %d: %s" % (top, chain, entry["error"]))
            failed = True
            continue
        length, inverted = entry["length"], entry["inverted"]
        wrong = []
        for cycle in range(length, cycles):
            seen = samples[cycle][-1 - chain]
            expected = ((pattern[cycle - length] >> chain) & 1) ^ inverted
            if seen != str(expected):
                wrong.append((cycle, seen))
        ok = length > 0 and not wrong
        failed = failed or not ok
        detail = "all %d bits arrived" % (cycles - length)
        if wrong:
            detail = "%d of %d bits wrong, first at cycle %d (%s)" % (len(wrong), cycles - length, wrong[0][0], wrong[0][1])
        print("%s scan_flush %s chain %d: %d flops, %s, %s"
              % ("PASS" if ok else "FAIL", top, chain, length, "inverting" if inverted else "not inverting", detail))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the testbench")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--model", action="append", required=True, help="cell and SRAM models")
    first.add_argument("--chains", type=int, required=True)
    first.add_argument("--clock", action="append", required=True, help="clock ports, all driven in step")
    first.add_argument("--work", required=True)
    second = steps.add_parser("judge", help="compare the simulation's scan outputs with the pattern")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.step == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except (OSError, NetlistError, CannotRun) as error:
        print("FAIL scan_flush: cannot run: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())

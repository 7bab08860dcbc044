"""The u_axil part of a flat top netlist as a module with top_axil's ports.

Combinational cells become assigns from the kit's Liberty functions, and the
u_axil flops become plain registers under their RTL names. The flops' scan
mux is left out, which holds scan_en at 0. Any other source in the cone that
is not one of top_axil's inputs stops the script.
"""

import argparse
import re
import sys

from axil_cone import Cone

# Sources of top_axil's inputs in the flat netlist
OUTSIDE = {
    "u_axi_reset.rst": "rst",
    "u_core_reset.rst": "core_rst",
    "u_regs.ack_toggle": "ack_toggle",
}
PORTS = {"axi_rst_n": "rst_n_raw"}


def rtl_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module top_axil"):text.index(");")]
    ports = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)", header):
        ports.append((match.group(1), int(match.group(3) or 0) + 1, match.group(4)))
    return ports


def verilog_expression(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: inputs[match.group(1)], text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("rtl", help="top_axil.sv, for its port list")
    arguments = parser.parse_args()
    cone = Cone(arguments.netlist)
    ports = rtl_ports(arguments.rtl)
    port_names = {name for _, _, name in ports}

    names = {}

    def wire(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    # Registers of the slave and the sources outside it
    registers = {}
    outside = {}
    for name, (master, connections) in cone.instances.items():
        if not cone.is_register(name):
            continue
        base = name.split("$")[0]
        match = re.match(r"u_axil\.(\w+)(\[(\d+)\])?$", base)
        if match:
            registers[base] = (match.group(1), int(match.group(3) or 0), connections)
            continue
        source = OUTSIDE.get(base)
        match = re.match(r"u_regs\.ack_rdata\[(\d+)\]$", base)
        if match:
            source = "ack_rdata[%s]" % match.group(1)
        if source:
            outside[base] = (source, connections)

    widths = {}
    lowest = {}
    for register, bit, _ in registers.values():
        widths[register] = max(widths.get(register, 0), bit + 1)
        lowest[register] = min(lowest.get(register, bit), bit)

    roots = [connections["D"][0] for _, _, connections in registers.values()]
    outputs = []
    for direction, width, name in ports:
        if direction == "output" and name not in widths:
            bits = cone.module.bits(name)
            if len(bits) != width:
                sys.exit("error: port %s has %d bits in the netlist" % (name, len(bits)))
            outputs.append((name, bits))
            roots += bits

    values, order, visit = cone.evaluate({})
    for net in roots:
        visit(net)

    lines = []
    sources = set()
    for register, bit, connections in registers.values():
        for net in connections.get("QN", []):
            lines.append("  assign %s = ~%s[%d];" % (wire(net), register, bit))
            sources.add(net)
        for net in connections.get("Q", []):
            lines.append("  assign %s = %s[%d];" % (wire(net), register, bit))
            sources.add(net)
    for base, (source, connections) in outside.items():
        for net in connections.get("QN", []):
            lines.append("  assign %s = ~%s;" % (wire(net), source))
            sources.add(net)

    for net in order:
        name, pin = cone.driver[net]
        master, connections = cone.instances[name]
        inputs = {}
        for input_pin, bits in connections.items():
            if input_pin == pin or not bits:
                continue
            source = bits[0]
            driver = cone.driver.get(source)
            if source in ("1'b0", "1'b1"):
                inputs[input_pin] = source
                continue
            if driver is None:
                port = source.split("[")[0]
                if port.startswith("s_axil_") and port in port_names:
                    inputs[input_pin] = source
                elif port in PORTS:
                    inputs[input_pin] = PORTS[port]
                else:
                    sys.exit("error: %s reads port %s, which is not an input of top_axil" % (name, source))
                continue
            if cone.is_register(driver[0]) and source not in sources:
                sys.exit("error: %s reads register %s, which is not an input of top_axil" % (name, driver[0]))
            inputs[input_pin] = wire(source)
        lines.append("  assign %s = %s;  // %s %s" % (wire(net), verilog_expression(cone.functions[master][pin], inputs), master, name))

    for register, bit, connections in sorted(registers.values()):
        lines.append("  always @(posedge clk) %s[%d] <= %s;" % (register, bit, wire(connections["D"][0])))
    for name, bits in outputs:
        for index, net in enumerate(reversed(bits)):
            driver = cone.driver.get(net)
            if driver and cone.is_register(driver[0]) and net not in sources:
                sys.exit("error: output %s comes from an outside register" % name)
            target = "%s[%d]" % (name, index) if len(bits) > 1 else name
            lines.append("  assign %s = %s;" % (target, wire(net)))

    print("module top_axil (%s);" % ", ".join(name for _, _, name in ports))
    for direction, width, name in ports:
        kind = " reg" if name in widths else ""
        span = "[%d:0] " % (width - 1) if width > 1 else ""
        print("  %s%s %s%s;" % (direction, kind, span, name))
    for register, width in sorted(widths.items()):
        if register not in port_names:
            print("  reg [%d:%d] %s;" % (width - 1, lowest[register], register))
    print("  wire %s;" % ", ".join(names.values()))
    print("\n".join(lines))
    print("endmodule")


if __name__ == "__main__":
    main()

"""Structural Verilog as the layout tools write it: modules, ports, instances and assigns."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token.rstrip() for token in TOKEN.findall(text)]


def statements(words):
    current = []
    for word in words:
        if word in ("module", "endmodule") and not current:
            yield [word]
            continue
        if word == "endmodule":
            yield current
            yield [word]
            current = []
            continue
        current.append(word)
        if word == ";":
            yield current
            current = []
    if current:
        raise NetlistError("text after the last statement: %s" % " ".join(current[:8]))


def expression(module, words, position):
    """Bits of one expression starting at words[position], and the position after it."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = expression(module, words, position)
            bits += part
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", word):
        width, value = word.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> index) & 1) for index in range(int(width) - 1, -1, -1)], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == "[":
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position + 5
        return ["%s[%d]" % (name, high)], position + 3
    return module.bits(name), position


def parse(text, modules=None):
    modules = {} if modules is None else modules
    module = None
    for words in statements(tokens(text)):
        head = words[0]
        if head == "module":
            module = "open"
            continue
        if head == "endmodule":
            module = None
            continue
        if module == "open":
            module = Module(words[0])
            modules[module.name] = module
            module.ports = [word for word in words[1:] if word not in "(),;"]
            continue
        if module is None:
            raise NetlistError("statement outside a module: %s" % " ".join(words[:8]))
        if head in ("input", "output", "inout", "wire"):
            position = 1
            bounds = None
            if words[1] == "[":
                bounds = (int(words[2]), int(words[4]))
                position = 6
            for name in words[position:-1]:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.directions[name] = head
            continue
        if head == "assign":
            left, position = expression(module, words, 1)
            if words[position] != "=":
                raise NetlistError("assign not understood: %s" % " ".join(words))
            right, _ = expression(module, words, position + 1)
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: %s" % " ".join(words))
            module.assigns += list(zip(left, right))
            continue
        if len(words) >= 3 and words[2] == "(":
            master, name = words[0], words[1]
            connections = {}
            position = 3
            while words[position] == ".":
                pin = words[position + 1]
                if words[position + 2] != "(":
                    raise NetlistError("connection not understood in %s" % name)
                position += 3
                if words[position] == ")":
                    bits = []
                else:
                    bits, position = expression(module, words, position)
                connections[pin] = bits
                position += 1
                if words[position] == ",":
                    position += 1
            module.instances.append((master, name.lstrip("\\"), connections))
            continue
        raise NetlistError("statement not understood in %s: %s" % (module.name, " ".join(words[:8])))
    return modules

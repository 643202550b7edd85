"""Bit-parallel simulation of a flat gate netlist from its cells' Liberty functions.

Each net holds a Python integer whose bit k is its value in vector k.
Registers, macro outputs and input ports are the leaves and take the values
that the caller gives them; the logic between them is evaluated on demand.
"""

import gzip
import json
import re

TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||[A-Za-z_][A-Za-z0-9_]*|0|1)")


def read_liberty(paths, cache=None):
    """Output functions of the combinational cells, and the sequential cells.
    With a cache file, the function texts are kept there for the next run."""
    if cache:
        try:
            with open(cache) as file:
                saved = json.load(file)
            if saved["paths"] == list(paths):
                functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                             for cell, pins in saved["functions"].items()}
                return functions, set(saved["sequential"])
        except (OSError, ValueError, KeyError):
            pass
    texts = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                texts[name] = outputs
    if cache:
        with open(cache, "w") as file:
            json.dump({"paths": list(paths), "functions": texts, "sequential": sorted(sequential)}, file)
    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                 for cell, pins in texts.items()}
    return functions, sequential


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return text[start:]


def compile_function(expression):
    """A Liberty function as a Python lambda over a dict of pin values and a mask."""
    tokens = TOKEN.findall(expression)
    code = []
    names = set()
    previous = None
    for token in tokens:
        operand_start = token in ("(", "!") or re.match(r"[A-Za-z_01]", token)
        operand_end = previous is not None and (previous == ")" or re.match(r"[A-Za-z_01]", previous))
        if operand_start and operand_end:
            code.append("&")
        if token == "!":
            code.append("mask ^")
        elif token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token == "^":
            code.append("^")
        elif token in ("(", ")"):
            code.append(token)
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("mask")
        else:
            names.add(token)
            code.append(f"v['{token}']")
        previous = token
    # '!' binds tighter than the binary operators: wrap each negated operand
    source = " ".join(code)
    source = negations(source)
    return eval(f"lambda v, mask: ({source})"), sorted(names)


def negations(source):
    """Puts each 'mask ^ X' in parentheses, X being a name or a bracketed group."""
    out = ""
    index = 0
    while index < len(source):
        if source.startswith("mask ^", index):
            index += len("mask ^")
            while source[index] == " ":
                index += 1
            operand, index = operand_at(source, index)
            out += f"(mask ^ {negations(operand)})"
        else:
            out += source[index]
            index += 1
    return out


def operand_at(source, index):
    if source[index] == "(":
        depth = 0
        for end in range(index, len(source)):
            if source[end] == "(":
                depth += 1
            elif source[end] == ")":
                depth -= 1
                if depth == 0:
                    return source[index:end + 1], end + 1
    if source.startswith("mask ^", index):
        index += len("mask ^")
        while source[index] == " ":
            index += 1
        operand, end = operand_at(source, index)
        return "mask ^ " + operand, end
    match = re.match(r"v\['\w+'\]|mask|0", source[index:])
    return match.group(0), index + match.end()


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """A flat netlist: instances with their pins' nets, and each net's driver."""

    def __init__(self, path, functions, sequential):
        with open(path) as file:
            text = file.read()
        self.functions = functions
        self.sequential = sequential
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        module = text[text.index(");", text.index("module")) + 2:]
        for match in INSTANCE.finditer(module):
            master, name = match.group(1), net_name(match.group(2))
            if master in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (master in sequential and pin in ("QN", "Q")):
                    self.driver[net] = (name, pin)
                elif master not in functions and master not in sequential and pin not in ("A", "B"):
                    # macro outputs and other cells without a function are leaves
                    self.driver.setdefault(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for match in re.finditer(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", module):
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))

    def pin_net(self, instance, pin):
        return self.instances[instance][1][pin]

    def cone(self, nets):
        """Combinational cells that the nets depend on, in evaluation order."""
        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.instances[source[0]][0] not in self.functions:
                continue
            stack.append((net, True))
            master, pins = self.instances[source[0]]
            function, inputs = self.functions[master][source[1]]
            for pin in inputs:
                stack.append((pins[pin], False))
        return order

    def leaves(self, order, nets):
        inside = set(order)
        found = set()
        for net in order:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            for input_pin in self.functions[master][pin][1]:
                if pins[input_pin] not in inside:
                    found.add(pins[input_pin])
        for net in nets:
            if net not in inside:
                found.add(net)
        return found

    def evaluate(self, order, values, mask, patch=None, force=None):
        """Values of the nets in order, from the leaf values given. patch maps
        (instance, pin) to a net that the pin reads in place of its own, and
        force gives nets values that replace those of their drivers."""
        values = dict(values)
        for net in order:
            if force and net in force:
                values[net] = force[net]
                continue
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function, inputs = self.functions[master][pin]
            given = {}
            for input_pin in inputs:
                source = pins[input_pin]
                if patch and (name, input_pin) in patch:
                    source = patch[(name, input_pin)]
                given[input_pin] = values[source]
            values[net] = function(given, mask)
        return values

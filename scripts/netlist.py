"""Flat gate-level netlists and the cell facts of a Liberty file."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SPARE = re.compile(r"spare_g(\d+)_([a-z0-9_]+)$")


def net_name(text):
    text = text.strip()
    return text if not text.startswith("\\") else text.rstrip()


# Spares that an ECO has taken into use, which count as cells of the design
USED_SPARES = set()


def use_spares(names):
    USED_SPARES.update(name.lstrip("\\") for name in names)


def is_spare(name):
    """A free spare cell of the layout, named spare_gNN_KIND by the placement stage."""
    plain = name.lstrip("\\")
    return SPARE.match(plain) is not None and plain not in USED_SPARES


class Liberty:
    """Pin directions and the kind of each cell: flop, clock gate or repeater."""

    def __init__(self, paths):
        self.pins, self.clock_pins, self.functions = {}, {}, {}
        self.flops, self.latches, self.gates = set(), set(), set()
        for path in paths:
            self.read(path)

    def read(self, path):
        stack = []
        pin = None
        for line in open(path):
            text = line.strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*$", text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                cell = self.cell(stack)
                if kind == "pin" and cell and len(stack) == 3:
                    pin = name
                    self.pins[cell].setdefault(pin, "input")
                elif kind == "ff" and cell:
                    self.flops.add(cell)
                elif kind == "latch" and cell:
                    self.latches.add(cell)
                elif kind == "cell":
                    self.pins[name], self.clock_pins[name], self.functions[name] = {}, set(), {}
                continue
            cell = self.cell(stack)
            if cell and "clock_gating_integrated_cell" in text:
                self.gates.add(cell)
            if cell and pin and len(stack) == 3:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    key, value = attribute.groups()
                    if key == "direction":
                        self.pins[cell][pin] = value
                    elif key == "clock" and value == "true":
                        self.clock_pins[cell].add(pin)
                    elif key == "function":
                        self.functions[cell][pin] = value.replace(" ", "")
            closes = text.count("}") - text.count("{")
            for _ in range(max(closes, 0)):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "pin":
                        pin = None

    @staticmethod
    def cell(stack):
        return stack[1][1] if len(stack) >= 2 and stack[1][0] == "cell" else None

    def outputs(self, cell):
        return [p for p, d in self.pins.get(cell, {}).items() if d == "output"]

    def inputs(self, cell):
        return [p for p, d in self.pins.get(cell, {}).items() if d == "input"]

    def constant(self, cell):
        # A tie cell: one output, function 0 or 1
        outputs = self.outputs(cell)
        if len(outputs) != 1 or self.inputs(cell):
            return None
        function = self.functions[cell].get(outputs[0], "")
        return function if function in ("0", "1") else None

    def repeater_input(self, cell):
        # A buffer or an inverter: one input, one output, function A or !A
        inputs, outputs = self.inputs(cell), self.outputs(cell)
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions[cell].get(outputs[0], "")
        return inputs[0] if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})") else None


class Netlist:
    """Instances of a flat module, with the driver of every net."""

    def __init__(self, path, liberty):
        text = open(path).read()
        header = re.search(r"^\s*module\s+\w+\s*\(.*?\)\s*;", text, re.M | re.S)
        if not header:
            raise ValueError(f"{path}: no module header")
        self.ports = {m.group(2) for m in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M)}
        self.instances = {}
        self.drivers = {}
        self.unknown_cells = set()
        for match in INSTANCE.finditer(text, header.end()):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins)
            if cell not in liberty.pins:
                self.unknown_cells.add(cell)
                continue
            for pin in liberty.outputs(cell):
                if pins.get(pin):
                    self.drivers[pins[pin]] = (name, pin)

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports

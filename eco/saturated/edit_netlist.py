#!/usr/bin/env python3
"""Applies an ECO change list to a flat netlist: new spare cells, their nets, and pins moved between nets."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CONNECTION, INSTANCE, KEYWORDS, net_name  # noqa: E402

# Spare kinds: cell, inputs, outputs
KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK", "RESET_B"], ["Q"]),
    "clkgate": ("sg13g2_lgcp_1", ["CLK", "GATE"], ["GCLK"]),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], ["Y"]),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], ["Y"]),
    "inv": ("sg13g2_inv_1", ["A"], ["Y"]),
    "and2": ("sg13g2_and2_1", ["A", "B"], ["X"]),
    "or2": ("sg13g2_or2_1", ["A", "B"], ["X"]),
    "xnor2": ("sg13g2_xnor2_1", ["A", "B"], ["Y"]),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], ["X"]),
    "buf": ("sg13g2_buf_4", ["A"], ["X"]),
}
TIES = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


def fail(message):
    sys.exit(f"edit_netlist: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def read_changes(path):
    cells, moves, spares = [], [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "cell" and len(words) >= 4:
            name, kind = words[1], words[2]
            if kind not in KINDS:
                fail(f"{where}: kind {kind} is not a spare kind")
            _cell, inputs, outputs = KINDS[kind]
            pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
            if len(pins) != len(words) - 3:
                fail(f"{where}: every connection is PIN=NET")
            unknown = set(pins) - set(inputs) - set(outputs)
            missing = [pin for pin in inputs + outputs if pin not in pins]
            if unknown:
                fail(f"{where}: a {kind} has no pin {' '.join(sorted(unknown))}")
            if missing:
                fail(f"{where}: {name} leaves {' '.join(missing)} open")
            cells.append((name, kind, pins))
        elif words[0] == "move" and len(words) == 3 and "/" in words[1]:
            moves.append((words[1], words[2]))
        elif words[0] == "spare" and len(words) == 3:
            match = re.match(r"spare_g\d+_(\w+)$", words[1])
            if not match:
                fail(f"{where}: {words[1]} is not a spare")
            if words[2] in spares:
                fail(f"{where}: cell {words[2]} has a spare already")
            spares[words[2]] = (words[1], match.group(1), where)
        else:
            fail(f"{where}: not a cell, move or spare line")

    # Each cell is made on the spare of its kind that the list gives it, and takes that spare's name
    kinds = {name: kind for name, kind, _pins in cells}
    for name, (spare, kind, where) in spares.items():
        if name not in kinds:
            fail(f"{where}: no cell {name} for {spare}")
        if kinds[name] != kind:
            fail(f"{where}: {spare} is no {kinds[name]}")
    return cells, moves, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, moves, spares = read_changes(args.changes)
    instance_name = {name: spares[name][0] if name in spares else f"eco_{name}" for name, _kind, _pins in cells}
    text = open(args.netlist).read()
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        fail(f"{args.netlist}: no module header")

    # Instances and the nets that exist, each as written
    instances = {}
    written = {}
    for match in INSTANCE.finditer(text, header.end()):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for connection in CONNECTION.finditer(body):
            pin, net = connection.group(1), net_name(connection.group(2))
            pins[pin] = (net, match.start(3) + connection.start(2), match.start(3) + connection.end(2))
            if net and not net.startswith("{"):
                written.setdefault(bare(net), net)
        instances[bare(net_name(name))] = (match, cell, pins)
    if not instances:
        fail(f"{args.netlist}: no instances")
    for match in re.finditer(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;",
                             text[header.end():], re.M):
        high, low, name = match.groups()
        if high is None:
            written.setdefault(bare(net_name(name)), net_name(name))
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                written.setdefault(f"{name}[{bit}]", f"{name}[{bit}]")

    def pin_net(reference):
        instance, pin = reference.rsplit("/", 1)
        if instance not in instances or pin not in instances[instance][2]:
            fail(f"no pin {pin} on an instance {instance}")
        return instances[instance][2][pin][0]

    # New nets are those that a listed cell drives
    made = {}
    for name, kind, pins in cells:
        if instance_name[name] in instances or instance_name[name] in written:
            fail(f"the name {instance_name[name]} is taken")
        for pin in KINDS[kind][2]:
            net = pins[pin]
            if net in written or net in made or "/" in net or net in TIES:
                fail(f"{name}.{pin} drives {net}, which is not a new net")
            made[net] = name

    ties = set()

    def resolve(net):
        if net in TIES:
            ties.add(net)
            return verilog_name(f"eco_tie_{net}")
        if "/" in net:
            return pin_net(net)
        if net in made:
            return verilog_name(net)
        if net in written:
            return written[net]
        fail(f"net {net} is neither in {args.netlist} nor made by the change list")

    # Pins moved
    edits = []
    for reference, net in moves:
        instance, pin = reference.rsplit("/", 1)
        pin_net(reference)
        _match, _cell, pins = instances[instance]
        edits.append((pins[pin][1], pins[pin][2], resolve(net).rstrip() + " "))

    lines = []
    for name, kind, pins in cells:
        cell, inputs, outputs = KINDS[kind]
        connections = ", ".join(f".{pin}({resolve(pins[pin]).rstrip()} )" for pin in inputs + outputs)
        lines.append(f"  {cell} {verilog_name(instance_name[name])} ({connections});\n")
    for value in sorted(ties):
        cell, pin = TIES[value]
        lines.append(f"  {cell} eco_tie_{value}_cell (.{pin}(eco_tie_{value} ));\n")

    new_nets = list(made) + [f"eco_tie_{value}" for value in sorted(ties)]
    wires = "".join(f"  wire {verilog_name(net).rstrip()} ;\n" for net in new_nets)
    end = text.rindex("endmodule")
    first = min(match.start(1) for match, _cell, _pins in instances.values())
    first = text.rindex("\n", 0, first) + 1
    pieces = [text[:first], wires]
    position = first
    for start, stop, replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = stop
    pieces += [text[position:end], "".join(lines), text[end:]]
    Path(args.out).write_text("".join(pieces))

    # A group holds one spare of each kind
    kinds = Counter(kind for _name, kind, _pins in cells)
    groups = max(kinds.values()) if kinds else 0
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"edit_netlist: {len(cells)} spare cells ({counts}) in {groups} groups, pins moved {len(moves)},"
          f" written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Reads the hand-off views as the modem top would and holds them to the layout, the pin plan and the port budgets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from bisect import bisect_left
from datetime import datetime, timezone

EDGE_TOLERANCE = 0.01
ROUTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GRID_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]

# Pin plan: which edge each port leaves by, and where on it, as a share of the edge from its west or south end
PIN_PLAN = [
    ("clk", "south", None),
    ("fin_*", "north", (0.0, 0.5)),
    ("sym_*", "east", None),
    ("cfg_*", "north", (0.75, 1.0)),
    ("clk_cfg", "north", (0.75, 1.0)),
    ("rst_cfg_n", "north", (0.75, 1.0)),
    ("rst_n", "south", None),
    ("test_mode", "south", None),
    ("scan_*", "south", None),
]

# Ports of the functional model without an arc: the clocks and the pins held by case analysis. Unread inputs
# come from the configuration's allowances.
NO_ARC = ["clk", "clk_cfg", "scan_en", "test_mode"]

# Asynchronous resets have no port budget: their recovery arcs are reported only
RESETS = ["rst_n", "rst_cfg_n"]

# Where the model's tables are read: clock and data transitions in ns
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1

# Cell and file name of the block, set by --name
NAME = "grake"

failures = []
verdicts = []
figures = {"pins": {}, "supplies": [], "trees": {}, "margins": {}}


def report(ok, item, text):
    print(f"views: {'PASS' if ok else 'FAIL'} {item}: {text}")
    verdicts.append((item, ok, text))
    if not ok:
        failures.append(item)
    return ok


def note(item, text):
    print(f"views: note {item}: {text}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        report(False, "files", f"{path} is missing or empty")
        return False
    return True


# DEF outline

def read_outline(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(points) != 4:
                    sys.exit(f"check_views: DIEAREA of {path} is not a rectangle")
                x1, y1, x2, y2 = (v / units for v in points)
                return x1, y1, x2, y2
    sys.exit(f"check_views: no DIEAREA in {path}")


# LEF abstract

def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": {}, "size": None, "class": None}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(v) for v in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1:
            if section == "pin" and pin is not None and words[1] in macro["pins"]:
                pin = None
                section = None
            elif words[1] == macro["name"]:
                macro = None
                section = None
        elif key == "END" and section == "obs":
            section = None
    return macros


def union_area(boxes):
    # Sweep over x, merging the y intervals of the boxes that span each strip
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_edges(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(y1) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(y2 - height) <= EDGE_TOLERANCE:
        edges.append("north")
    if abs(x1) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(x2 - width) <= EDGE_TOLERANCE:
        edges.append("east")
    return edges


def plan_for(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, edge, span in PIN_PLAN:
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern):
            return edge, span
    return None


def check_lef(path, outline, clock_corner):
    macros = read_lef(path)
    if not report(list(macros) == [NAME], "lef/macro", f"macros {sorted(macros)}"):
        return None
    macro = macros[NAME]
    x1, y1, x2, y2 = outline
    width, height = x2 - x1, y2 - y1
    size = macro["size"]
    report(size is not None and abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001 and x1 == 0 and y1 == 0,
           "lef/size", f"SIZE {size[0]:.2f} x {size[1]:.2f} um, DEF outline {width:.2f} x {height:.2f} um "
           f"from ({x1:g}, {y1:g})" if size else "no SIZE")
    report(macro["class"] == "BLOCK", "lef/class", f"CLASS {macro['class']}")

    # Signal pins on their edges
    signals = {n: p for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    by_edge = {}
    misplaced = []
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        layers = {layer for layer, _box in pin["shapes"]}
        if not layers <= set(ROUTED_LAYERS):
            misplaced.append(f"{name} on {' '.join(sorted(layers))}")
        plan = plan_for(name)
        if plan is None:
            misplaced.append(f"{name} is in no row of the pin plan")
            continue
        edge, span = plan
        for layer, box in pin["shapes"]:
            edges = pin_edges(box, width, height)
            if edge not in edges:
                misplaced.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) is not on the {edge} edge")
                continue
            along = (box[0] + box[2]) / 2 / width if edge in ("north", "south") else (box[1] + box[3]) / 2 / height
            if span and not span[0] <= along <= span[1]:
                misplaced.append(f"{name} at {along:.2f} of the {edge} edge, outside {span[0]:g} to {span[1]:g}")
            by_edge.setdefault(edge, []).append((name, box))
            along_um = along * (width if edge in ("north", "south") else height)
            port = re.sub(r"\[\d+\]$", "", name)
            entry = figures["pins"].setdefault(port, {"edge": edge, "count": 0, "from": along_um, "to": along_um,
                                                       "layers": set()})
            entry["count"] += 1
            entry["from"] = min(entry["from"], along_um)
            entry["to"] = max(entry["to"], along_um)
            entry["layers"].add(layer)
    report(not misplaced, "lef/pin_edges", f"{len(signals)} signal pins, " +
           ", ".join(f"{len(v)} shapes on the {k} edge" for k, v in sorted(by_edge.items())) +
           ("; " + "; ".join(misplaced[:10]) if misplaced else ""))

    # Clock pin at the south-west corner
    clock = signals.get("clk")
    if clock and clock["shapes"]:
        box = clock["shapes"][0][1]
        on_edge = min(box[0], box[1]) <= EDGE_TOLERANCE
        reach = max(box[0], box[1])
        report(on_edge and reach <= clock_corner, "lef/clock_corner",
               f"clk at ({box[0]:.2f}, {box[1]:.2f}) um, {reach:.2f} um from the south-west corner along its edge, "
               f"limit {clock_corner:g} um" + ("" if on_edge else ", not on the south or west edge"))
    else:
        report(False, "lef/clock_corner", "no clk pin")

    # Supply pins
    supplies = {n: p for n, p in macro["pins"].items() if p["use"] in ("POWER", "GROUND")}
    text = []
    good = set(supplies) == {"VDD", "VSS"}
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _box in pin["shapes"]}
        good = good and layers == {SUPPLY_LAYER} and pin["use"] == ("POWER" if name == "VDD" else "GROUND")
        full = sorted(box[0] for _layer, box in pin["shapes"] if box[3] - box[1] > 0.9 * height)
        short = len(pin["shapes"]) - len(full)
        pitch = sorted({round(b - a, 2) for a, b in zip(full, full[1:])})
        widths = sorted({round(box[2] - box[0], 2) for _layer, box in pin["shapes"]})
        good = good and len(full) > 1
        spans = [(box[1], box[3]) for _layer, box in pin["shapes"] if box[3] - box[1] > 0.9 * height]
        figures["supplies"].append((name, " ".join(sorted(layers)), len(full), short, widths, pitch,
                                    full[0] + widths[0] / 2 if full and widths else float("nan"),
                                    (min(a for a, _ in spans), max(b for _, b in spans)) if spans else None))
        text.append(f"{name} {pin['use']} on {' '.join(sorted(layers))}, {len(full)} straps across the core and "
                    f"{short} shorter, width {'/'.join(map(str, widths))} um, pitch {'/'.join(map(str, pitch))} um, "
                    f"first at x = {full[0] if full else float('nan'):.2f}")
    report(good, "lef/supplies", "; ".join(text) if text else "no supply pins")

    # Obstructions
    outline_area = width * height
    for layer in ROUTED_LAYERS:
        boxes = macro["obs"].get(layer, [])
        share = 100.0 * union_area(boxes) / outline_area if boxes else 0.0
        report(share >= 99.999, f"lef/obs/{layer}", f"{len(boxes)} rectangles cover {share:.3f}% of the outline")
    grid_shapes = len(macro["obs"].get(GRID_LAYER, [])) + sum(
        1 for p in macro["pins"].values() for layer, _b in p["shapes"] if layer == GRID_LAYER)
    extra = sorted(set(macro["obs"]) - set(ROUTED_LAYERS) - {GRID_LAYER})
    report(grid_shapes == 0, f"lef/{GRID_LAYER}", f"{grid_shapes} obstructions or pin shapes"
           + (f"; obstructions also on {' '.join(extra)}" if extra else ""))
    return macro


# Liberty model

def read_liberty(path):
    """The cell's pins, with their timing groups, and the library's table templates."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = {n: [float(v) for v in values.split(",")]
                   for n, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = [(name, indices.get(n, [])) for n, name in variables]
    cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", text):
        body = group_body(text, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        timings = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = group_body(body, timing.end())
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{", group):
                values = group_body(group, table.end())
                numbers = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                tables[table.group(1)] = (table.group(2), numbers)
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", group))
            timings.append((attributes, tables))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None, "timings": timings}
    return cells, templates, pins


def group_body(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        character = text[index]
        depth += character == "{"
        depth -= character == "}"
        index += 1
    return text[start:index - 1]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    fraction = (point - low) / (high - low)
    return values[at - 1] + fraction * (values[at] - values[at - 1])


def table_value(templates, table, points):
    template, rows = table
    variables = templates.get(template)
    if variables is None:
        raise ValueError(f"no template {template}")
    if len(variables) == 1:
        return interpolate(variables[0][1], rows[0], points[variables[0][0]])
    first = [interpolate(variables[1][1], row, points[variables[1][0]]) for row in rows]
    return interpolate(variables[0][1], first, points[variables[0][0]])


def arcs(templates, pin, load):
    """Worst setup, hold, late and early clock-to-output of one pin, with the clock they relate to."""
    points = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": DATA_SLEW,
              "input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": load}
    found = {}
    for attributes, tables in pin["timings"]:
        kind = attributes.get("timing_type", "combinational")
        clock = attributes.get("related_pin")
        if kind in ("setup_rising", "hold_rising"):
            names = ("rise_constraint", "fall_constraint")
            key = kind.split("_")[0]
        elif kind == "rising_edge":
            names = ("cell_rise", "cell_fall")
            key = "early" if "sdf_cond" in attributes else "late"
        else:
            continue
        values = [table_value(templates, tables[n], points) for n in names if n in tables]
        if not values:
            continue
        value = min(values) if key == "early" else max(values)
        old = found.get(key)
        if old is None or (value < old[0] if key == "early" else value > old[0]):
            found[key] = (value, clock)
    return found


def clock_tree(templates, pin):
    values = {}
    for attributes, tables in pin["timings"]:
        kind = attributes.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            points = {"input_net_transition": CLOCK_SLEW, "related_pin_transition": CLOCK_SLEW}
            values[kind[:3]] = max(table_value(templates, t, points) for t in tables.values())
    return values


def budgets(config, limits):
    clocks = {c["name"]: c["period_ns"] for c in limits.get("timing", {}).get("clock", [])
              if "func" in c.get("modes", ["func"])}
    rules = [r for r in limits.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", [])
             if "func" in r.get("modes", []) and ("input_ns" in r or "output_ns" in r)]
    load = next((r["load_ff"] for r in config.get("timing", {}).get("port", []) if "load_ff" in r), None)
    return clocks, rules, load


def check_liberty(views, macro, config, limits, ports):
    clocks, rules, load_ff = budgets(config, limits)
    if not report(bool(clocks) and bool(rules) and load_ff is not None, "lib/budgets",
                  f"{len(rules)} port budgets of func, clocks {clocks}, output load {load_ff} fF"):
        return
    load = load_ff / 1000.0
    unread_inputs = {n for entry in config.get("allow", []) if entry.get("what") == "unread_input"
                     for n in entry.get("names", [])}
    models = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{NAME}_{corner}.lib")
        if not need(path):
            continue
        cells, templates, pins = read_liberty(path)
        models[corner] = (templates, pins)
        report(cells == [NAME], f"lib/{corner}/cell", f"cells {cells}")
        lef_pins = {n for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")} if macro else set()
        missing = sorted((lef_pins | ports) - set(pins))
        extra = sorted(set(pins) - lef_pins - ports)
        report(not missing and not extra, f"lib/{corner}/pins",
               f"{len(pins)} pins; not in the model: {' '.join(missing[:8]) or 'none'}; "
               f"in neither LEF nor netlist: {' '.join(extra[:8]) or 'none'}")

        tree = {c: clock_tree(templates, pins[c]) for c in clocks if c in pins}
        figures["trees"][corner] = tree
        if not report(all("min" in t and "max" in t for t in tree.values()) and len(tree) == len(clocks),
                      f"lib/{corner}/clock_tree", ", ".join(
                          f"{c} {t.get('min', float('nan')):.3f} to {t.get('max', float('nan')):.3f} ns"
                          for c, t in tree.items())):
            continue

        worst = {}
        no_arc = []
        for name, pin in sorted(pins.items()):
            base = re.sub(r"\[\d+\]$", "", name)
            rule = next((r for r in rules if fnmatch.fnmatchcase(name, r["name"]) or
                         fnmatch.fnmatchcase(base, r["name"])), None)
            found = arcs(templates, pin, load)
            if not found:
                if name not in NO_ARC:
                    no_arc.append(name)
                continue
            if name in RESETS:
                note(f"lib/{corner}/{name}", "recovery " + ", ".join(
                    f"{v:.3f} ns to {c}" for v, c in found.values()) + ", no port budget")
                continue
            if rule is None:
                report(False, f"lib/{corner}/budget/{name}", "an arc but no budget")
                continue
            expected = {"input": {"setup", "hold"}, "output": {"early", "late"}}.get(pin["direction"])
            if set(found) != expected:
                report(False, f"lib/{corner}/arcs/{name}", f"{pin['direction']} with {' '.join(sorted(found))}")
            for key, (value, clock) in found.items():
                period = clocks.get(clock)
                mean = sum(tree[clock].values()) / 2
                if period is None:
                    report(False, f"lib/{corner}/budget/{name}", f"related to {clock}, which has no period")
                    continue
                if key == "setup":
                    margin = period - rule["input_ns"][1] - mean - value
                elif key == "hold":
                    margin = mean + rule["input_ns"][0] - value
                elif key == "late":
                    margin = period - rule["output_ns"][1] - (value - mean)
                else:
                    margin = (value - mean) + rule["output_ns"][0]
                group = (rule["name"], key)
                if group not in worst or margin < worst[group][0]:
                    worst[group] = (margin, name, value, mean)
        unread = [n for n in no_arc if n in unread_inputs]
        others = [n for n in no_arc if n not in unread]
        if unread:
            note(f"lib/{corner}/no_arc", f"unread inputs without an arc: {' '.join(unread)}")
        report(not others, f"lib/{corner}/arcs", f"ports without an arc outside the expected list: "
               f"{' '.join(others) or 'none'}")
        for (pattern, key), entry in worst.items():
            figures["margins"].setdefault((pattern, key), {})[corner] = entry
        for (pattern, key), (margin, name, value, mean) in sorted(worst.items()):
            what = {"setup": "setup", "hold": "hold", "late": "clock-to-output, late",
                    "early": "clock-to-output, early"}[key]
            report(margin >= 0, f"lib/{corner}/budget/{pattern}/{key}",
                   f"margin {margin:+.3f} ns at {name} ({what} {value:.3f} ns, mean clock arrival {mean:.3f} ns)")

    # The fast model must not carry the slow corner's clock-to-output
    if "slow" in models and "fast" in models:
        slower = []
        for name, pin in models["fast"][1].items():
            fast = arcs(models["fast"][0], pin, load).get("early")
            slow_pin = models["slow"][1].get(name)
            slow = arcs(models["slow"][0], slow_pin, load).get("early") if slow_pin else None
            if fast and slow and fast[0] >= slow[0]:
                slower.append(name)
        report(not slower, "lib/fast_below_slow",
               f"outputs whose fast early clock-to-output is not below the slow one: {' '.join(slower[:8]) or 'none'}")


# Netlist and SPEF

def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    ports, nets = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            expanded = [name]
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                expanded = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            for net in expanded:
                net = net.lstrip("\\")
                nets.add(net)
                if kind != "wire":
                    ports.add(net)
    pins = {}
    for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text):
        net = net.strip().lstrip("\\")
        pins[net] = pins.get(net, 0) + 1
    return module.group(1) if module else None, ports, nets, pins


def read_spef(path):
    names = {}
    nets = set()
    design = None
    ports = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                token = line.split()[1]
                nets.add(names.get(token, token).replace("\\", ""))
            elif section == "map" and re.match(r"\*\d+\s", line):
                token, name = line.split(None, 1)
                names[token] = name.strip()
            elif line.startswith("*"):
                section = None
            elif section == "ports" and line.strip():
                ports += 1
    return design, nets, ports


def check_parasitics(views):
    netlist_path = os.path.join(views, f"{NAME}.v")
    spef_path = os.path.join(views, f"{NAME}.spef")
    if not (need(netlist_path) and need(spef_path)):
        return set()
    module, ports, nets, pins = read_netlist(netlist_path)
    design, spef_nets, spef_ports = read_spef(spef_path)
    report(module == NAME and design == NAME, "netlist/design", f"module {module}, SPEF design {design}")
    wired = {n for n in nets if pins.get(n, 0) + (n in ports) >= 2}
    unknown = sorted(spef_nets - nets)
    bare = sorted(wired - spef_nets)
    report(not unknown and not bare, "spef/nets",
           f"{len(spef_nets)} SPEF nets, {len(nets)} netlist nets of which {len(wired)} join two pins or more; "
           f"SPEF nets not in the netlist: {len(unknown)} {' '.join(unknown[:5])}; "
           f"joined nets without parasitics: {len(bare)} {' '.join(bare[:5])}")
    report(spef_ports == len(ports), "spef/ports", f"{spef_ports} SPEF ports, {len(ports)} netlist ports")
    return {p for p in ports if p not in ("VDD", "VSS")}


# Constraints of each mode

def check_sdc(views, limits):
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        for mode in clock.get("modes", MODES):
            periods[(mode, clock["name"])] = clock["period_ns"]
    for mode in MODES:
        path = os.path.join(views, f"{NAME}_{mode}.sdc")
        if not need(path):
            continue
        text = open(path).read()
        created = {name: float(period) for name, period in
                   re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)}
        expected = {}
        for name in ("clk", "clk_cfg"):
            period = periods.get((mode, name), periods.get((mode, "*")))
            expected[name] = period
        wrong = [f"{n} {created.get(n)} ns, want {p} ns" for n, p in expected.items()
                 if p is None or created.get(n) is None or abs(created[n] - p) > 1e-6]
        library = re.findall(r"-library\s+\S+", text)
        sourced = re.findall(r"^\s*source\s+\S+", text, re.M)
        delays = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
        report(not wrong and not library and not sourced and delays > 0, f"sdc/{mode}",
               f"clocks {created}, {delays} port delays, libraries named {len(library)}, files sourced {len(sourced)}"
               + ("; " + "; ".join(wrong) if wrong else ""))


# GDS

def read_layer_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif purposes.startswith("NET,"):
            layers.setdefault(name, {})["net"] = (int(number), int(datatype))
    return layers


def check_gds(path, layer_map, macro, outline):
    try:
        import klayout.db as kdb
    except ImportError as error:
        report(False, "gds/read", f"no GDS reader: {error}")
        return
    layers = read_layer_map(layer_map)
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not report([c.name for c in tops] == [NAME], "gds/top", f"top cells {[c.name for c in tops]}"):
        return
    top = tops[0]
    box = top.bbox().to_dtype(layout.dbu)
    x1, y1, x2, y2 = outline
    report(abs(box.left - x1) < 0.001 and abs(box.bottom - y1) < 0.001 and abs(box.right - x2) < 0.001
           and abs(box.top - y2) < 0.001, "gds/outline",
           f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")

    # Every pin of the abstract needs its label inside one of its shapes, in the top cell
    labels = {}
    for layer, numbers in layers.items():
        if "label" not in numbers:
            continue
        index = layout.find_layer(*numbers["label"])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((layer, point.x * layout.dbu, point.y * layout.dbu))
    unlabelled = []
    for name, pin in (macro["pins"].items() if macro else []):
        placed = any(layer == label_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for layer, rect in pin["shapes"] for label_layer, x, y in labels.get(name, []))
        if not placed:
            unlabelled.append(name)
    report(macro is not None and not unlabelled, "gds/labels",
           f"{sum(len(v) for v in labels.values())} labels; pins without a label inside a shape of the abstract: "
           f"{len(unlabelled)} {' '.join(sorted(unlabelled)[:8])}")

    grid = layers.get(GRID_LAYER, {}).get("net")
    index = layout.find_layer(*grid) if grid else None
    shapes = 0 if index is None else kdb.Region(top.begin_shapes_rec(index)).count()
    report(grid is not None and shapes == 0, f"gds/{GRID_LAYER}",
           f"{shapes} shapes on layer {grid[0]}/{grid[1]}" if grid else "not in the layer map")


# Readings by the layout tool

def check_readings(paths):
    for path in paths:
        if not need(path):
            continue
        lines = open(path).read().splitlines()
        read = [line[len("read: "):] for line in lines if line.startswith("read: ")]
        warnings = [line for line in lines if re.search(r"\[(ERROR|WARNING) STA-|not found|^exit status", line)]
        unannotated = [int(n) for n in re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", "\n".join(lines), re.M)]
        listed = [line.strip() for line in lines if re.match(r"^ \S+/\S+$", line)]

        # The spare cells' outputs are left open, so they drive no net and carry no parasitics
        spare_outputs = [pin for pin in listed if re.match(r"spare_g\d+_\w+/\w+$", pin)]
        others = [pin for pin in listed if pin not in spare_outputs]
        name = os.path.basename(path)
        for line in read:
            note(f"read/{name}", line)
        if "netlist" in name:
            complete = len(unannotated) == 2 and len(listed) == sum(unannotated)
            report(complete and not others and not warnings and read, f"read/{name}",
                   f"unannotated drivers {unannotated}, of them {len(spare_outputs)} open spare outputs"
                   + (f" and {len(others)} others, first {others[0]}" if others else "")
                   + ("" if complete else ", the listed drivers don't add up to the counts")
                   + f", {len(warnings)} warnings of the timer"
                   + (f", first: {warnings[0]}" if warnings else ""))
        else:
            report(len(read) == 4 and not warnings, f"read/{name}", f"{len(read)} views read, {len(warnings)} warnings")


# Figures for the integration notes

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_figures(path, views, def_file, outline):
    manifest = os.path.join(views, "manifest.txt")
    header = open(manifest).read().splitlines()[:2] if os.path.isfile(manifest) else ["commit unknown", "made unknown"]
    hashes = {}
    if os.path.isfile(manifest):
        for line in open(manifest).read().splitlines()[2:]:
            digest, name = line.split()
            hashes[name] = digest[:12]
    x1, y1, x2, y2 = outline
    lines = [
        ".. Generated by scripts/check_views.py in make views-check; do not edit.",
        "",
        f"These tables were read from the views of ``make views`` ({header[0]}, {header[1]}), checked "
        f"against ``{def_file}`` by ``make views-check`` on "
        f"{datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}. The LEF's SHA-256 begins "
        f"{hashes.get(f'{NAME}.lef', 'unknown')} and the typical model's {hashes.get(f'{NAME}_typ.lib', 'unknown')}.",
        "",
        f"The outline is {x2 - x1:.2f} x {y2 - y1:.2f} um ({(x2 - x1) * (y2 - y1) / 1e6:.3f} mm2).",
        "",
        ".. pins",
        "",
    ]
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for port, entry in sorted(figures["pins"].items(), key=lambda item: (order[item[1]["edge"]], item[1]["from"])):
        name = f"``{port}``" + (f" ({entry['count']})" if entry["count"] > 1 else "")
        span = f"{entry['from']:.1f}" if entry["count"] == 1 else f"{entry['from']:.1f} to {entry['to']:.1f}"
        rows.append([name, entry["edge"], span, " ".join(sorted(entry["layers"]))])
    lines += list_table("Signal pins by edge (position of the pin centre along the edge, um from its west or "
                        "south end)", ["Port", "Edge", "Position", "Layer"], rows)
    lines += [".. supplies", ""]
    rows = []
    for name, layer, full, short, widths, pitch, first, span in figures["supplies"]:
        rows.append([f"``{name}``", layer, f"{full}" + (f", and {short} shorter" if short else ""),
                     "/".join(map(str, widths)), "/".join(map(str, pitch)), f"{first:.2f}",
                     f"{span[0]:.2f} to {span[1]:.2f}" if span else ""])
    lines += list_table("Supply pins (um)", ["Net", "Layer", "Straps across the core", "Width", "Pitch",
                                              "First strap centre, x", "Extent, y"], rows)
    lines += [".. clocks", ""]
    rows = []
    for corner in CORNERS:
        tree = figures["trees"].get(corner, {})
        rows.append([corner] + [f"{tree[c]['min']:.3f} to {tree[c]['max']:.3f}" if c in tree else "not read"
                                for c in ("clk", "clk_cfg")])
    lines += list_table("Clock tree path of the timing models (ns, early to late)",
                        ["Corner", "``clk``", "``clk_cfg``"], rows)
    lines += [".. budgets", ""]
    names = {"setup": "input setup", "hold": "input hold", "late": "output, late", "early": "output, early"}
    rows = []
    rank = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    for (pattern, key), corners in sorted(figures["margins"].items(), key=lambda item: (item[0][0], rank[item[0][1]])):
        rows.append([f"``{pattern}``", names[key]] + [
            f"{corners[c][0]:+.3f} ({corners[c][1]})" if c in corners else "not read" for c in CORNERS])
    lines += list_table("Margin of the timing models on the port budgets of func (ns, worst port)",
                        ["Ports", "Check"] + CORNERS, rows)
    lines += [".. checks", ""]
    rows = [[item, "pass" if ok else "**fail**"] for item, ok, _text in verdicts]
    lines += list_table("Checks of make views-check", ["Check", "Result"], rows) + [".. end", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of make views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the views were written from")
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-corner", type=float, default=50.0,
                        help="farthest the clk pin may be from the south-west corner, um")
    parser.add_argument("--read-log", action="append", default=[], help="log of scripts/read_views.tcl")
    parser.add_argument("--figures", help="reStructuredText tables of what was read, for the integration notes")
    parser.add_argument("--layer-map", required=True, help="the kit's map from LEF layers to GDS layers")
    parser.add_argument("--name", default="grake", help="the block's cell and file name")
    args = parser.parse_args()
    global NAME
    NAME = args.name

    manifest = os.path.join(args.views, "manifest.txt")
    if need(manifest):
        for line in open(manifest).read().splitlines()[:2]:
            note("manifest", line)
    for path in (args.def_file, args.config, args.limits):
        if not os.path.isfile(path):
            sys.exit(f"check_views: {path} is missing")
    with open(args.config, "rb") as config_file, open(args.limits, "rb") as limits_file:
        config, limits = tomllib.load(config_file), tomllib.load(limits_file)

    outline = read_outline(args.def_file)
    lef = os.path.join(args.views, f"{NAME}.lef")
    macro = check_lef(lef, outline, args.clock_corner) if need(lef) else None
    ports = check_parasitics(args.views)
    check_liberty(args.views, macro, config, limits, ports)
    check_sdc(args.views, limits)
    check_readings(args.read_log)
    gds = os.path.join(args.views, f"{NAME}.gds")
    if need(gds) and need(args.layer_map):
        check_gds(gds, args.layer_map, macro, outline)
    if args.figures:
        write_figures(args.figures, args.views, args.def_file, outline)

    if failures:
        print(f"views: FAIL, {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()

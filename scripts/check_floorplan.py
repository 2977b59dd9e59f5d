#!/usr/bin/env python3
"""Holds a placed DEF of grake or grake4 to its floorplan and scan targets."""

import argparse
import re
import sys

DIE = (0.0, 0.0, 2261.28, 1409.94)
CORE = (10.08, 11.34, 2251.20, 1398.60)
CORE_MARGIN = (10.08, 11.34)
BANKS = 6
OUTLINE_TOLERANCE = 0.005
CLOCK_CORNER_REACH = 50.0
MACRO_HALO = 5.0
CHAINS = 8
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MATRIX_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                  "Via1", "Via2", "Via3", "Via4", "TopVia1"}
ORIENTATION_NAMES = {"N": "R0", "FS": "MX"}
LOCKUP_MASTER = "sg13g2_dllrq_1"


class Lef:
    def __init__(self, paths):
        self.sizes, self.classes, self.layers = {}, {}, set()
        for path in paths:
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "LAYER" and macro is None and len(words) == 2:
                        self.layers.add(words[1])
                    elif words[0] == "MACRO":
                        macro = words[1]
                    elif macro and words[0] == "CLASS":
                        self.classes[macro] = words[1]
                    elif macro and words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                        macro = None


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                          text).groups()]
        self.die = tuple(die)
        rows = [(float(x), float(y), int(nx), int(ny), float(sx), float(sy)) for x, y, nx, ny, sx, sy in
                re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)]
        self.row_boxes = [(x / self.scale, y / self.scale, (x + nx * sx) / self.scale, y / self.scale)
                          for x, y, nx, ny, sx, sy in rows]
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
            if place:
                status, x, y, orientation = place.groups()
                self.components[name] = (master, status, float(x) / self.scale, float(y) / self.scale, orientation)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        for entry in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
            self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                         (float(place.group(1)) / self.scale, float(place.group(2)) / self.scale)
                                         if place else None)
        self.nets = []
        for entry in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", entry)
            if match:
                self.nets.append((match.group(1), re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)))
        self.routed_layers = set()
        for section in ("NETS", "SPECIALNETS"):
            for entry in self.section(text, section):
                self.routed_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", entry))
                self.routed_layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return [entry.strip() for entry in match.group(1).split(";")] if match else []

    def core(self):
        xs = [box[0] for box in self.row_boxes] + [box[2] for box in self.row_boxes]
        ys = [box[1] for box in self.row_boxes]
        return min(xs), min(ys), max(xs), max(ys)


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def outline(lef, component):
    master, _, x, y, orientation = component
    width, height = lef.sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def same_box(box, target):
    return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, target))


def box_text(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


def check_floorplan(check, lef, floorplan):
    row_height = lef.sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    x0, y0, x1, y1 = floorplan.core()
    core = (x0, y0, x1, y1 + row_height)
    check.item("floorplan_die", same_box(floorplan.die, DIE), f"die {box_text(floorplan.die)}, fixed {box_text(DIE)}")
    check.item("floorplan_core", same_box(core, CORE), f"core {box_text(core)}, fixed {box_text(CORE)}")

    # Utilization follows the netlist inside the fixed outline, so it is stated, not held
    area = sum(lef.sizes[m][0] * lef.sizes[m][1] for m, *_ in floorplan.components.values()
               if lef.classes.get(m) in ("CORE", "BLOCK"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"INFO utilization: {area / core_area:.1%} at the floorplan, {area:.0f} of {core_area:.0f} um2")


def check_placed(check, lef, placed):
    die_x0, die_y0, die_x1, die_y1 = placed.die
    check.item("outline", same_box(placed.die, DIE),
               f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, fixed {DIE[2] - DIE[0]:.2f} x {DIE[3] - DIE[1]:.2f} um")

    unplaced = [n for n, c in placed.components.items() if c[1] == "UNPLACED"]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    row_height = lef.sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    cx0, cy0, cx1, cy1 = placed.core()
    cy1 += row_height
    macros = {n: c for n, c in placed.components.items() if lef.classes.get(c[0]) == "BLOCK"}
    banks = {n: c for n, c in macros.items() if c[0] == BANK_MASTER}
    matrix = {n: c for n, c in macros.items() if c[0] == MATRIX_MASTER}
    check.item("macros", len(banks) == BANKS and len(matrix) == 1,
               f"{len(banks)} history banks and {len(matrix)} matrix SRAM")

    bad = [f"{n} {c[4]}" for n, c in macros.items() if c[4] not in ORIENTATION_NAMES]
    check.item("orientation", not bad, "all macros R0 or MX" if not bad else "not R0 or MX: " + ", ".join(bad))

    outside = [n for n, c in macros.items()
               if not (cx0 - 1e-3 <= outline(lef, c)[0] and outline(lef, c)[2] <= cx1 + 1e-3
                       and cy0 - 1e-3 <= outline(lef, c)[1] and outline(lef, c)[3] <= cy1 + 1e-3)]
    check.item("macros_in_core", not outside, "inside the core" if not outside else "outside: " + ", ".join(outside))

    halos = [(n, (b[0] - MACRO_HALO, b[1] - MACRO_HALO, b[2] + MACRO_HALO, b[3] + MACRO_HALO))
             for n, b in ((n, outline(lef, c)) for n, c in macros.items())]
    intruders = []
    for name, component in placed.components.items():
        if lef.classes.get(component[0]) != "CORE" or component[1] == "UNPLACED":
            continue
        box = outline(lef, component)
        for macro, halo in halos:
            if overlaps(box, halo):
                intruders.append(f"{name} in {macro}")
    check.item("halos", not intruders, f"no cell within {MACRO_HALO} um of a macro" if not intruders
               else f"{len(intruders)} cells, first {intruders[0]}")

    # Banks in the west as facing pairs, matrix south of centre, pins up
    ordered = sorted(banks.values(), key=lambda c: c[3])
    west = all(c[2] < cx0 + 0.25 * (cx1 - cx0) for c in ordered)
    pairs = all(ordered[i][4] == "FS" and ordered[i + 1][4] == "N" for i in range(0, len(ordered) - 1, 2))
    south = ordered and abs(ordered[0][3] - cy0) < row_height
    check.item("bank_stack", bool(west and pairs and south),
               "west, from the south edge, MX under R0 in each pair" if west and pairs and south
               else f"west {west}, pairs {pairs}, from the south edge {bool(south)}")
    if matrix:
        m = next(iter(matrix.values()))
        east_of_banks = all(m[2] >= outline(lef, c)[2] for c in banks.values())
        ok = m[4] == "FS" and abs(m[3] - cy0) < row_height and east_of_banks
        check.item("matrix_place", ok, f"at ({m[2]:.1f}, {m[3]:.1f}) {ORIENTATION_NAMES.get(m[4], m[4])}")

    # Pin sides
    width, height = die_x1 - die_x0, die_y1 - die_y0
    edge = 1.0

    def side(position):
        x, y = position
        if y <= die_y0 + edge:
            return "south"
        if y >= die_y1 - edge:
            return "north"
        if x <= die_x0 + edge:
            return "west"
        if x >= die_x1 - edge:
            return "east"
        return "inside"

    rules = [
        ("clk", lambda n: n == "clk", lambda p: (side(p) == "south" and p[0] - die_x0 <= CLOCK_CORNER_REACH)
         or (side(p) == "west" and p[1] - die_y0 <= CLOCK_CORNER_REACH),
         f"south or west edge, within {CLOCK_CORNER_REACH:.0f} um of the south-west corner"),
        ("finger stream", lambda n: n.startswith("fin_"), lambda p: side(p) == "north" and p[0] <= die_x0 + 0.5 * width,
         "north edge, west half"),
        ("soft symbols", lambda n: n.startswith("sym_"), lambda p: side(p) == "east", "east edge"),
        ("register port", lambda n: n.startswith("cfg_") or n in ("clk_cfg", "rst_cfg_n"),
         lambda p: side(p) == "north" and p[0] >= die_x0 + 0.75 * width, "north edge, east end"),
    ]
    for label, selects, holds, where in rules:
        names = [n for n in placed.pins if selects(n)]
        wrong = [n for n in names if placed.pins[n][1] is None or not holds(placed.pins[n][1])]
        check.item(f"pins {label}", bool(names) and not wrong,
                   f"{len(names)} pins on the {where}" if names and not wrong
                   else f"{len(wrong)} of {len(names)} not on the {where}" + (f", first {wrong[0]}" if wrong else ""))

    layers = {layer for layer, _ in placed.pins.values() if layer} | placed.routed_layers
    above = sorted(layer for layer in layers if layer not in ALLOWED_LAYERS and not layer.startswith("via"))
    above = [layer for layer in above if layer in lef.layers or layer.startswith("TopMetal") or layer.startswith("TopVia")]
    check.item("layers", not above, "nothing above TopMetal1" if not above else "used: " + ", ".join(above))

    check_chains(check, placed)


def check_chains(check, placed):
    loads = {}
    pin_net = {}
    for net, connections in placed.nets:
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            pin_net[(instance, pin)] = net
    master = {name: component[0] for name, component in placed.components.items()}
    # Spare flops stay out of the chains, with their scan input tied
    spare_flops = {name for name, cell in master.items()
                   if cell.startswith("sg13g2_sdf") and re.match(r"spare_g\d+_", name)}
    scan_cells = {name for name, cell in master.items() if cell.startswith("sg13g2_sdf")} - spare_flops

    def port_net(port):
        escaped = port.replace("[", "\\[").replace("]", "\\]")
        return pin_net.get(("PIN", port)) or pin_net.get(("PIN", escaped))

    def reach(net):
        # Scan successors and ports behind a net, through buffers and inverter pairs
        found, ports, todo, visited = [], [], [(net, 0)], set()
        while todo:
            current, inverted = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                cell = master.get(instance, "")
                if instance == "PIN":
                    ports.append((pin, inverted))
                elif pin == "SCD" and (instance in scan_cells or instance in spare_flops):
                    found.append((instance, inverted))
                elif pin == "D" and cell == LOCKUP_MASTER:
                    found.append((instance, inverted))
                elif pin == "A" and cell.startswith("sg13g2_buf_"):
                    todo.append((pin_net.get((instance, "X")), inverted))
                elif pin == "A" and cell.startswith("sg13g2_inv_"):
                    todo.append((pin_net.get((instance, "Y")), 1 - inverted))
        return found, ports

    lengths, problems, seen = [], [], set()
    for index in range(CHAINS):
        net = port_net(f"scan_in[{index}]")
        count = 0
        while net is not None and count <= len(scan_cells):
            successors, ports = reach(net)
            if len(successors) > 1:
                problems.append(f"chain {index} forks after {count} flops")
                break
            if not successors:
                if not any(p.replace("\\", "") == f"scan_out[{index}]" and not inverted for p, inverted in ports):
                    problems.append(f"chain {index} does not reach scan_out[{index}]")
                break
            instance, inverted = successors[0]
            if instance in spare_flops:
                problems.append(f"chain {index} runs through the spare {instance}")
                break
            if inverted:
                problems.append(f"chain {index} inverts before {instance}")
            if instance in scan_cells:
                count += 1
                seen.add(instance)
            net = pin_net.get((instance, "Q"))
        lengths.append(count)
    missing = len(scan_cells - seen)
    spread = max(lengths) - min(lengths)
    ok = not problems and missing == 0 and spread <= 1 and min(lengths) > 0
    detail = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops off the chains, "
              f"{len(spare_flops)} spare flops outside them")
    if problems:
        detail += "; " + "; ".join(problems[:3])
    check.item("scan_chains", ok, detail)


def main():
    global DIE, CORE, BANKS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for its utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="fixed die in um, grake's by default")
    parser.add_argument("--banks", type=int, default=BANKS, help="history banks")
    args = parser.parse_args()

    BANKS = args.banks
    if args.die:
        DIE = (0.0, 0.0, args.die[0], args.die[1])
        CORE = (CORE_MARGIN[0], CORE_MARGIN[1], args.die[0] - CORE_MARGIN[0], args.die[1] - CORE_MARGIN[1])

    lef = Lef(args.lef)
    check = Checker()
    try:
        placed = Def(args.placed)
        if args.floorplan:
            check_floorplan(check, lef, Def(args.floorplan))
        else:
            check.item("utilization", False, "no floorplan DEF given")
        check_placed(check, lef, placed)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        check.item("read", False, f"{type(error).__name__}: {error}")
    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} items failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

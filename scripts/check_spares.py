#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: use, reach from the design's cells to those still free, count and
area."""

import argparse
import math
import re
import sys

import numpy

KINDS = {
    "flop": "sg13g2_sdfrbpq_1",
    "clkgate": "sg13g2_lgcp_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xnor2": "sg13g2_xnor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_4",
    "tiehi": "sg13g2_tiehi",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
}
SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)$")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_components(path):
    text = open(path).read()
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not scale or not section:
        sys.exit(f"spares: no units or no COMPONENTS in {path}")
    scale = float(scale.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            sys.exit(f"spares: unplaced or unreadable component in {path}: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        name = name.replace("\\", "")
        components[name] = (master, status, float(x) / scale, float(y) / scale, orient)
    return components


def read_nets(path):
    """Instance pins of every net in the DEF's NETS section, as {net: [(instance, pin), ...]}."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"spares: no NETS in {path}")
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            continue
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if instance != "PIN"]
        nets[name.group(1).replace("\\", "")] = pins
    return nets


def used_spares(nets, spares):
    """Spares that a change has taken. A gate or flop is taken once a pin leaves its group's tie nets, and a
    tie once its net reaches a cell outside its group's spares."""
    used = set()
    for net, pins in nets.items():
        tie = re.match(r"spare_g(\d+)_(hi|lo_\d+)$", net)
        for instance, _pin in pins:
            if instance not in spares:
                continue
            group, kind = spares[instance][:2]
            if kind.startswith("tie"):
                if any(other not in spares or spares[other][0] != group for other, _ in pins):
                    used.add(instance)
            elif not tie or int(tie.group(1)) != group:
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", type=int, required=True, help="number of groups that the flow places")
    parser.add_argument("--reach", type=float, required=True, help="longest passing distance in um")
    parser.add_argument("--reference", metavar="DEF", help="a DEF whose spares the layout must keep unchanged")
    parser.add_argument("--report-reach", action="store_true",
                        help="report the reach of the free spares without judging it, as after an ECO")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    components = read_components(args.def_file)
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        sys.exit(f"spares: masters not in the LEFs: {' '.join(unknown[:5])}")
    failures = []

    # Spares by group and kind
    spares = {}
    for name, (master, status, x, y, orient) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                failures.append(f"{name} is not named spare_gNN_KIND")
            continue
        group, kind = int(match.group(1)), match.group(2)
        if KINDS.get(kind) != master:
            failures.append(f"{name} is a {master}, not a spare {kind}")
        if status != "FIXED":
            failures.append(f"{name} is {status}, not FIXED")
        spares[name] = (group, kind, master, x, y, orient)
    groups = sorted({group for group, *_ in spares.values()})
    for group in range(args.groups):
        for kind in KINDS:
            if f"spare_g{group:02d}_{kind}" not in spares:
                failures.append(f"group {group:02d} has no {kind}")
    extra = [group for group in groups if group >= args.groups]
    if extra:
        failures.append(f"groups beyond the plan: {extra}")

    if args.reference:
        reference = read_components(args.reference)
        kept = 0
        for name in spares:
            if name not in reference:
                failures.append(f"{name} is not in {args.reference}")
            elif reference[name] != components[name]:
                failures.append(f"{name} changed from {reference[name]} to {components[name]}")
            else:
                kept += 1
        missing = [name for name in reference if SPARE_NAME.match(name) and name not in spares]
        for name in missing:
            failures.append(f"{name} of {args.reference} is missing")
        print(f"spares: {kept} spares unchanged against {args.reference}")

    # The design's standard cells, fillers and spares aside
    design = [(x + sizes[master][0] / 2, y + sizes[master][1] / 2)
              for name, (master, status, x, y, orient) in components.items()
              if name not in spares and classes.get(master, "").startswith("CORE")
              and classes[master] != "CORE SPACER"]
    if not design:
        sys.exit(f"spares: no standard cells in {args.def_file}")
    cells = numpy.array(design)

    # Reach of each kind, from the spares that no change has taken
    used = used_spares(read_nets(args.def_file), spares)
    worst_all = 0.0
    print(f"spares: {args.def_file}")
    print(f"spares: {len(design)} standard cells of the design, {len(spares)} spares in {len(groups)} groups, "
          f"{len(used)} used")
    for kind, master in KINDS.items():
        taken = sorted(name for name in used if spares[name][1] == kind)
        places = numpy.array([(x + sizes[m][0] / 2, y + sizes[m][1] / 2)
                              for name, (group, k, m, x, y, orient) in spares.items() if k == kind and name not in used])
        if not len(places):
            failures.append(f"no free spare {kind}")
            continue
        nearest = numpy.full(len(cells), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - place[0], cells[:, 1] - place[1]))
        worst = float(nearest.max())
        cell = cells[int(nearest.argmax())]
        worst_all = max(worst_all, worst)
        print(f"spares: {kind:8s} {len(places):3d} free x {master:17s} worst {worst:6.1f} um "
              f"(cell at {cell[0]:.1f}, {cell[1]:.1f}), mean {float(nearest.mean()):5.1f} um"
              + (f"; used {len(taken)}: {' '.join(taken)}" if taken else ""))

    # Count and area
    spare_area = sum(sizes[master][0] * sizes[master][1] for group, kind, master, *_ in spares.values())
    design_area = sum(sizes[master][0] * sizes[master][1] for name, (master, *_) in components.items()
                      if name not in spares and classes.get(master, "") != "CORE SPACER")
    design_count = sum(1 for name, (master, *_) in components.items()
                       if name not in spares and classes.get(master, "") != "CORE SPACER")
    print(f"spares: {len(spares)} cells, {spare_area:.0f} um2; "
          f"{100.0 * len(spares) / (design_count + len(spares)):.2f}% of the cells and "
          f"{100.0 * spare_area / (design_area + spare_area):.2f}% of the cell area, macros included, fillers not")
    print(f"spares: worst distance from a cell of the design to the nearest free spare of a kind {worst_all:.1f} um, "
          f"limit {args.reach:g} um{' (reported, not judged)' if args.report_reach else ''}")
    if not math.isfinite(worst_all) or worst_all > args.reach and not args.report_reach:
        failures.insert(0, f"a cell lies {worst_all:.1f} um from the nearest free spare of a kind, over {args.reach:g} um")

    for failure in failures[:20]:
        print(f"spares: FAIL {failure}")
    if failures:
        print(f"spares: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()

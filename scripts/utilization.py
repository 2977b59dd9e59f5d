#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: standard cells and macros over the core, with and without the spares."""

import argparse
import re
import sys

from netlist import is_spare


def read_lef(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = site = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                else:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    return sizes, classes, sites


def read_def(path, sites):
    scale = None
    rows = []
    components = []
    in_components = False
    for line in open(path):
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            site, x, y = words[2], float(words[3]), float(words[4])
            nx, ny, sx, sy = int(words[7]), int(words[9]), float(words[11]), float(words[12])
            width, height = sites[site]
            rows.append((x / scale, y / scale, (x + (nx - 1) * sx) / scale + width, (y + (ny - 1) * sy) / scale + height))
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components.append((match.group(1), match.group(2)))
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares-from", metavar="DEF", help="take the spare cells from this DEF when the first has none")
    parser.add_argument("--max", type=float, help="highest passing utilization with the spares, in percent")
    args = parser.parse_args()

    sizes, classes, sites = read_lef(args.lef)
    rows, components = read_def(args.def_file, sites)
    if not rows or not components:
        sys.exit(f"utilization: no rows or no components in {args.def_file}")
    spares = [master for name, master in components if is_spare(name)]
    spare_source = args.def_file
    if not spares and args.spares_from:
        _rows, placed = read_def(args.spares_from, sites)
        spares = [master for name, master in placed if is_spare(name)]
        spare_source = args.spares_from
        if not spares:
            sys.exit(f"utilization: no spare cells in {args.spares_from}")
    masters = [master for name, master in components if not is_spare(name)]
    unknown = sorted({m for m in masters + spares if m not in sizes})
    if unknown:
        sys.exit(f"utilization: masters not in the LEFs: {' '.join(unknown[:5])}")

    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[3] for r in rows)
    core = (x1 - x0) * (y1 - y0)

    # Fillers take up free space and are left out
    counts = {"cells": 0, "macros": 0, "fillers": 0}
    areas = {"cells": 0.0, "macros": 0.0, "fillers": 0.0}
    for master in masters:
        width, height = sizes[master]
        kind = classes.get(master, "")
        group = "macros" if kind.startswith("BLOCK") else "fillers" if kind == "CORE SPACER" else "cells"
        counts[group] += 1
        areas[group] += width * height
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)

    without = 100.0 * (areas["cells"] + areas["macros"]) / core
    utilization = 100.0 * (areas["cells"] + areas["macros"] + spare_area) / core
    print(f"utilization: {args.def_file}")
    print(f"utilization: core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.0f} um2")
    print(f"utilization: standard cells {counts['cells']}, {areas['cells']:.0f} um2, spare cells apart")
    print(f"utilization: macros {counts['macros']}, {areas['macros']:.0f} um2")
    if spares:
        print(f"utilization: spare cells {len(spares)}, {spare_area:.0f} um2, from {spare_source}")
    else:
        print(f"utilization: no spare cells in {args.def_file}")
    if counts["fillers"]:
        print(f"utilization: fillers {counts['fillers']}, {areas['fillers']:.0f} um2, not counted")
    print(f"utilization: {utilization:.2f}% with the spare cells")
    print(f"utilization: {without:.2f}% without the spare cells")
    if args.max is not None and utilization > args.max:
        print(f"utilization: FAIL {utilization:.2f}% with the spare cells is over {args.max:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()

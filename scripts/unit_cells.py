#!/usr/bin/env python3
"""Cells, registers and area of a synthesized netlist by unit, beside another netlist's"""

import argparse
import sys

from netlist import Liberty, Netlist


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            words = line.replace("(", " ( ").replace(")", " ) ").replace(":", " : ").replace(";", " ").split()
            if len(words) >= 4 and words[0] == "cell" and words[1] == "(":
                cell = words[2].strip('"')
            elif len(words) >= 3 and words[0] == "area" and words[1] == ":" and cell and cell not in areas:
                areas[cell] = float(words[2])
    return areas


def unit_of(name, prefix):
    name = name.lstrip("\\").strip()
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


def count_units(path, prefix, liberty, areas):
    netlist = Netlist(path, liberty)
    if netlist.unknown_cells:
        sys.exit(f"unit_cells: cells missing from the Liberty files: {sorted(netlist.unknown_cells)}")
    sinks = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in liberty.inputs(cell):
            if pins.get(pin):
                sinks.setdefault(pins[pin], []).append(name)

    # Logic goes to the unit of the registers and macros that it feeds
    fed = {}

    def units_fed(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in fed and not expanded:
                continue
            cell, pins = netlist.instances[name]
            next_cells = [sink for pin in liberty.outputs(cell) for sink in sinks.get(pins.get(pin), [])]
            if not expanded:
                fed[name] = None
                stack.append((name, True))
                stack.extend((sink, False) for sink in next_cells
                             if sink not in fed and unit_of(sink, prefix) is None)
                continue
            found = set()
            for sink in next_cells:
                unit = unit_of(sink, prefix)
                if unit:
                    found.add(unit)
                elif fed.get(sink):
                    found |= fed[sink]
            fed[name] = frozenset(found)
        return fed[start]

    units = {}
    for name, (cell, _pins) in netlist.instances.items():
        unit = unit_of(name, prefix)
        if unit is None:
            found = units_fed(name)
            unit = next(iter(found)) if len(found) == 1 else ("logic into several units" if found else "logic into ports")
        if cell.startswith("RM_"):
            unit += " (SRAMs)"
        cells, registers, area = units.get(unit, (0, 0, 0.0))
        units[unit] = (cells + 1, registers + (cell in liberty.flops), area + areas[cell])
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="", help="hierarchy above the units, taken off the names")
    parser.add_argument("--reference", help="netlist to compare with")
    parser.add_argument("--reference-prefix", default="")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    areas = read_areas(args.liberty)
    units = count_units(args.netlist, args.prefix, liberty, areas)
    reference = count_units(args.reference, args.reference_prefix, liberty, areas) if args.reference else {}
    print("unit\tcells\tregisters\tarea_um2\treference_cells\treference_registers\treference_area_um2\tcell_ratio")
    totals = [0, 0, 0.0, 0, 0, 0.0]
    for unit in sorted(set(units) | set(reference)):
        cells, registers, area = units.get(unit, (0, 0, 0.0))
        ref_cells, ref_registers, ref_area = reference.get(unit, (0, 0, 0.0))
        ratio = f"{cells / ref_cells:.3f}" if ref_cells else "-"
        print(f"{unit}\t{cells}\t{registers}\t{area:.0f}\t{ref_cells}\t{ref_registers}\t{ref_area:.0f}\t{ratio}")
        for index, value in enumerate((cells, registers, area, ref_cells, ref_registers, ref_area)):
            totals[index] += value
    ratio = f"{totals[0] / totals[3]:.3f}" if totals[3] else "-"
    print(f"total\t{totals[0]}\t{totals[1]}\t{totals[2]:.0f}\t{totals[3]}\t{totals[4]}\t{totals[5]:.0f}\t{ratio}")


if __name__ == "__main__":
    main()

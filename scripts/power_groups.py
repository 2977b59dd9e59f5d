#!/usr/bin/env python3
"""Split the power of each bench run by group, from the instance power files of power_instances.tcl."""

import argparse
import collections
import re
import sys

from netlist import Liberty, Netlist, is_spare

REPAIR = re.compile(r"(rebuffer|hold|fanout|load_slew|remap|input|output|split|wire)\d")
SCAN_BUFFER = re.compile(r"scan_enable_buffer_")


def register_group(name):
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"\[\d+\]", "", group)
    return re.sub(r"_\d+$", "", group)


def rls_register(group):
    if ".u_g_multiplier.operand" in group or ".u_update_multiplier.operand" in group:
        return "RLS multiplier operand registers"
    if "multiplier." in group:
        return "RLS multiplier stage and output registers"
    if ".u_matrix." in group:
        return "RLS SRAM wrapper registers"
    if re.search(r"accumulator|row_sum|t_sum|scaled_value|g_q|u_vector|windup", group):
        return "RLS accumulators, g, g' and u"
    if re.search(r"difference|update_e|update_d|pw_", group):
        return "RLS update lane registers"
    if ".u_recip." in group:
        return "RLS divider"
    return "RLS sequencer and held values"


def rls_logic(destinations):
    text = " ".join(sorted(destinations))
    if re.search(r"multiplier\.(g_\w+\.)?(ac|bd|k|out)_", text):
        return "RLS logic into multiplier stage and output registers"
    if re.search(r"multiplier\.operand", text):
        return "RLS logic into operand registers (selection, pre-adds)"
    if re.search(r"accumulator|row_sum|t_sum|scaled_value|g_q", text):
        return "RLS logic into accumulators and rows (g product sums, rounding)"
    if re.search(r"difference", text):
        return "RLS logic into the difference stage (update product)"
    if re.search(r"update_e", text):
        return "RLS logic into the division by lambda"
    return "RLS other logic (sequencer, rounding to the matrix, SRAM request)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--dir", required=True, help="folder of RUN.instances.tsv")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--detail", help="write every group of the first-level split to this file")
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    if netlist.unknown_cells - {c for c in netlist.unknown_cells if c.startswith("RM_")}:
        sys.exit(f"power_groups: cells without Liberty: {sorted(netlist.unknown_cells)}")

    def clean(name):
        return name[1:] if name.startswith("\\") else name

    instances = {clean(name): value for name, value in netlist.instances.items()}
    drivers = {net: (clean(name), pin) for net, (name, pin) in netlist.drivers.items()}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if liberty.pins.get(cell, {}).get(pin) == "input":
                sinks[net].append((name, pin))

    def kind(name, cell):
        if cell.startswith("RM_"):
            return "macro"
        if cell in liberty.gates:
            return "gate"
        if cell in liberty.flops:
            return "flop"
        if name.startswith("clkbuf"):
            return "clock"
        if REPAIR.match(name) or SCAN_BUFFER.match(name):
            return "repair"
        return "logic"

    kinds = {name: kind(name, cell) for name, (cell, _) in instances.items()}

    # A clock buffer belongs to the nearest gate above it, or to the always-running tree
    def clock_root(name):
        cell, pins = instances[name]
        net = pins.get(liberty.repeater_input(cell))
        while True:
            driver = drivers.get(net)
            if driver is None:
                return None
            above, _ = driver
            if kinds[above] == "gate":
                return above
            above_cell, above_pins = instances[above]
            pin = liberty.repeater_input(above_cell)
            if pin is None:
                return above
            net = above_pins.get(pin)

    # The register groups, gates, macros and ports that a cell of logic feeds
    destinations = {}

    def fed(name):
        if name in destinations:
            return destinations[name]
        destinations[name] = frozenset()
        cell, pins = instances[name]
        found = set()
        for pin in liberty.outputs(cell):
            net = pins.get(pin)
            if not net:
                continue
            if netlist.is_port(net):
                found.add("port")
            for sink, sink_pin in sinks.get(net, []):
                sink_kind = kinds[sink]
                if sink_kind == "flop":
                    found.add(register_group(sink))
                elif sink_kind in ("gate", "macro"):
                    found.add(sink)
                else:
                    found |= fed(sink)
        destinations[name] = frozenset(found)
        return destinations[name]

    sys.setrecursionlimit(200000)

    def other(name):
        unit = name.split(".")[0] if "." in name else "top level"
        return "other units: " + (unit if unit in ("u_input", "u_combiner", "u_history", "u_weight", "u_estimator") else "the rest")

    def groups_of(name):
        cell = instances[name][0]
        what = kinds[name]
        if is_spare(name):
            return ["spare cells"]
        if what == "macro":
            return ["SRAM macros (left out of the check)"]
        if what == "clock":
            root = clock_root(name)
            if root is None:
                return ["clock tree, always running"]
            if root.startswith("u_rls.u_control_gate"):
                return ["clock tree behind the RLS control gate"]
            if root.startswith("u_rls."):
                return ["clock trees behind the RLS lane and group gates"]
            return ["clock trees of the other units"]
        if what == "gate":
            return ["RLS clock gate cells" if name.startswith("u_rls.") else other(name)]
        if what == "flop":
            group = register_group(name)
            return [rls_register(group) if group.startswith("u_rls.") else other(group)]
        targets = fed(name)
        if not targets:
            return ["other units: " + name.split(".")[0] if "." in name else "other units: top level"]
        split = []
        for target in sorted(targets):
            if not target.startswith("u_rls."):
                split.append(other(target))
            elif what == "repair":
                split.append("RLS repair buffers")
            else:
                split.append(rls_logic([target]))
        return split

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    detail = collections.defaultdict(lambda: collections.defaultdict(float))
    spares = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    spare_count = sum(1 for name in instances if is_spare(name))
    for run in args.runs:
        spares_read = 0
        for line in open(f"{args.dir}/{run}.instances.tsv"):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_groups: {run}: unreadable line {line!r}")
            name, total = fields[0], float(fields[5])
            if name not in instances:
                sys.exit(f"power_groups: {run}: {name} is not in {args.netlist}")
            if is_spare(name):
                spares_read += 1
                for index in range(3):
                    spares[run][index] += float(fields[2 + index])
            groups = groups_of(name)
            for group in groups:
                table[group][run] += total / len(groups)
            if args.detail and is_spare(name):
                detail["spare cells"][run] += total
            elif args.detail:
                key = register_group(name) if kinds[name] == "flop" else f"{kinds[name]} {'/'.join(sorted(fed(name))) if kinds[name] in ('logic', 'repair') else (clock_root(name) or 'root') if kinds[name] == 'clock' else name}"
                detail[key][run] += total

        if spares_read != spare_count:
            sys.exit(f"power_groups: {run}: {spares_read} spare cells have power, of {spare_count} in {args.netlist}")

    order = sorted(table, key=lambda group: (group.startswith("SRAM"), -table[group][args.runs[1 % len(args.runs)]]))
    print("group\t" + "\t".join(args.runs))
    for group in order:
        print(group + "\t" + "\t".join(f"{1e3 * table[group][run]:.3f}" for run in args.runs))
    cells = {run: sum(table[g][run] for g in table if not g.startswith("SRAM")) for run in args.runs}
    print("standard cells, spare cells included\t" + "\t".join(f"{1e3 * cells[run]:.3f}" for run in args.runs))
    if spare_count:
        for index, part in enumerate(["internal", "switching", "leakage"]):
            print(f"spare cells, {part} (uW)\t" + "\t".join(f"{1e6 * spares[run][index]:.3f}" for run in args.runs))
    if args.detail:
        with open(args.detail, "w") as out:
            for key in sorted(detail, key=lambda k: -detail[k][args.runs[0]]):
                out.write(key + "\t" + "\t".join(f"{1e3 * detail[key][run]:.4f}" for run in args.runs) + "\n")


if __name__ == "__main__":
    main()

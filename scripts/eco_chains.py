#!/usr/bin/env python3
"""Scan chains of an ECO layout, traced in its netlist from each scan_out back to its scan_in, written in the
form of the stitch stage's chain file."""

import argparse
import re
import sys

from netlist import Liberty, Netlist, is_spare
from scan_lengths import CHAINS, read_chains


def trace(netlist, liberty, index):
    """Flops of one chain from scan_in to scan_out, and how many of them stand ahead of the lockup latch."""
    net = f"scan_out[{index}]"
    flops, latch_after, inversions = [], None, 0
    for _step in range(len(netlist.instances)):
        if net == f"scan_in[{index}]":
            break
        if net not in netlist.drivers:
            sys.exit(f"eco_chains: chain {index}: nothing drives {net}")
        name, _pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        name = name.lstrip("\\")
        if cell in liberty.flops:
            if name in flops:
                sys.exit(f"eco_chains: chain {index} runs in a loop through {name}")
            flops.append(name)
            net = pins.get("SCD")
        elif cell in liberty.latches and latch_after is None:
            latch_after = len(flops)
            net = pins.get("D")
        elif liberty.repeater_input(cell):
            function = liberty.functions[cell][liberty.outputs(cell)[0]]
            inversions += function.startswith("!")
            net = pins.get(liberty.repeater_input(cell))
        else:
            sys.exit(f"eco_chains: chain {index} passes through {cell} {name}")
        if not net:
            sys.exit(f"eco_chains: chain {index}: {name} has an open scan input")
    else:
        sys.exit(f"eco_chains: chain {index} does not reach scan_in[{index}]")
    if inversions % 2:
        sys.exit(f"eco_chains: chain {index} is inverted")
    flops.reverse()
    lead = 0 if latch_after is None else len(flops) - latch_after
    return lead, flops


def tcl_name(name):
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="chain file of the base layout")
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_chains(args.base)
    base_leads = {}
    for line in open(args.base):
        match = re.match(r"stitch_chain\s+(\d+)\s+(\d+)\s", line)
        if match:
            base_leads[int(match.group(1))] = int(match.group(2))
    if sorted(base) != list(range(CHAINS)):
        sys.exit(f"eco_chains: {args.base} holds chains {sorted(base)}, not 0 to {CHAINS - 1}")

    liberty = Liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    lines = {}
    for index in range(CHAINS):
        lead, flops = trace(netlist, liberty, index)

        # The base's flops in the base's order, with only spares put in between
        added = [name for name in flops if name not in set(base[index])]
        kept = [name for name in flops if name in set(base[index])]
        if kept != base[index]:
            missing = [name for name in base[index] if name not in set(flops)]
            sys.exit(f"eco_chains: chain {index} lost or reordered the base's flops ({len(missing)} missing, "
                     f"first {missing[0] if missing else 'none'})")
        for name in added:
            if not is_spare(name):
                sys.exit(f"eco_chains: chain {index} gained {name}, which is no spare")
            before = flops[flops.index(name) - 1] if flops.index(name) else f"scan_in[{index}]"
            print(f"eco_chains: chain {index}: {name} follows {before}")
        if lead != base_leads[index]:
            sys.exit(f"eco_chains: chain {index} leads with {lead} flops ahead of its lockup latch, "
                     f"the base with {base_leads[index]}")
        lines[index] = f"stitch_chain {index} {lead} {{{' '.join(tcl_name(name) for name in flops)}}}"
        print(f"eco_chains: chain {index}, {len(flops)} flops")

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_chains.py from {args.netlist}\n")
        for line in open(args.base):
            match = re.match(r"stitch_chain\s+(\d+)\s", line)
            out.write(lines[int(match.group(1))] + "\n" if match else line)


if __name__ == "__main__":
    main()

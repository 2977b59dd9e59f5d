#!/usr/bin/env python3
"""Scan chain lengths from the stitch stage's chain script, as plusargs of the shift simulation, and the free
spare flops held outside the chains."""

import argparse
import re
import sys

from netlist import Liberty, Netlist, is_spare

CHAINS = 8


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"stitch_chain\s+(\d+)\s+(\d+)\s+\{(.*)\}\s*$", line)
        if match:
            names = re.findall(r"\{([^{}]+)\}", match.group(3))
            chains[int(match.group(1))] = [re.sub(r"\\(.)", r"\1", name) for name in names]
    return chains


def spare_faults(netlist, liberty, chained):
    """Spare flops of the netlist, free or used by an ECO, and every way in which a free one is wired into a
    chain or listed in the chain file."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in liberty.inputs(cell):
            if pins.get(pin):
                loads.setdefault(pins[pin], []).append((name.lstrip("\\"), pin))
    free, used, faults = [], [], []
    for name, (cell, pins) in netlist.instances.items():
        if not is_spare(name) or cell not in liberty.flops:
            continue
        name = name.lstrip("\\")
        driven = [load for pin in liberty.outputs(cell) for load in loads.get(pins.get(pin), [])]

        # A spare that drives logic is the ECO's, and its scan input is then the chain's business. One that
        # drives scan inputs alone was stitched as if it were a flop of the design.
        if any(load_pin != "SCD" for _load, load_pin in driven):
            used.append(name)
            continue
        free.append(name)
        for load, load_pin in driven:
            faults.append(f"{name} drives {load} {load_pin}")
        if name in chained:
            faults.append(f"free spare {name} is in chain {chained[name]} of the chain file")
        scan_input = pins.get("SCD")
        driver = netlist.drivers.get(scan_input)
        if driver is None or liberty.constant(netlist.instances[driver[0]][0]) is None:
            faults.append(f"{name} SCD is driven by {driver[0].lstrip(chr(92)) if driver else 'nothing'}, not a tie")
    return free, used, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.tcl of the stitch stage")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the shift simulation's plusargs")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)) or min(len(names) for names in chains.values()) < 1:
        sys.exit(f"scan_lengths: {args.chains} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    liberty = Liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    flops = {name.lstrip("\\") for name, (cell, _pins) in netlist.instances.items() if cell in liberty.flops}
    if not flops:
        sys.exit(f"scan_lengths: no flops in {args.netlist}")

    # Every chained name must be a flop of the netlist. A spare may be one only once an ECO uses it.
    faults = []
    chained = {}
    for index in range(CHAINS):
        print(f"scan_lengths: chain {index}, {len(chains[index])} flops")
        for name in chains[index]:
            chained[name] = index
            if name not in flops:
                faults.append(f"{name} of chain {index} is not a flop of {args.netlist}")

    # The netlist's own wiring, which the chain file may not show
    free, used, wiring = spare_faults(netlist, liberty, chained)
    faults += wiring
    for fault in faults[:20]:
        print(f"scan_lengths: {fault}")
    if faults:
        print(f"scan_lengths: FAIL, faults: {len(faults)}")
        sys.exit(1)
    print(f"scan_lengths: {len(free)} free spare flops outside the chains (none in the chain file; SCD tied and Q "
          "open in the netlist)")
    for name in used:
        where = f"in chain {chained[name]}" if name in chained else "outside the chains"
        print(f"scan_lengths: spare flop {name} is used by an ECO and stands {where}")

    with open(args.plusargs, "w") as out:
        out.write(" ".join(f"+length{index}={len(chains[index])}" for index in range(CHAINS))
                  + f" +spare_flops={len(free)}\n")


if __name__ == "__main__":
    main()

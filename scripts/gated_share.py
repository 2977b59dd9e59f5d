#!/usr/bin/env python3
"""Share of the design's flops that are clocked through a clock gate, from a gate-level netlist."""

import argparse
import sys

from netlist import Liberty, Netlist, is_spare, use_spares


def clock_source(netlist, liberty, net):
    # Walk back from a clock pin through buffers and inverters
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if net in netlist.drivers:
            name, _pin = netlist.drivers[net]
            cell, pins = netlist.instances[name]
            if cell in liberty.gates:
                return "gate", name
            through = liberty.repeater_input(cell)
            if through is None:
                return "logic", name
            net = pins.get(through)
        elif netlist.is_port(net):
            return "port", net
        else:
            return "undriven", net
    return "undriven", net or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="lowest passing share in percent")
    parser.add_argument("--used-spare", action="append", default=[],
                        help="a spare flop or clock gate that an ECO has taken into use, counted as a design cell")
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    if not liberty.flops or not liberty.gates:
        sys.exit(f"gated_share: no flops or no clock gates in {', '.join(args.liberty)}")
    netlist = Netlist(args.netlist, liberty)
    if netlist.unknown_cells:
        print(f"gated_share: cells not in the Liberty, left out: {' '.join(sorted(netlist.unknown_cells))}")

    # Spare flops, counted apart
    # A spare flop whose clock is not tied low fails the check. It is either a broken tie or a spare taken
    # into use under its spare name, and in both cases the count below would be wrong.
    used = {name.lstrip("\\") for name in args.used_spare}
    missing = sorted(used - {name.lstrip("\\") for name in netlist.instances})
    if missing:
        sys.exit(f"gated_share: used spares not in {args.netlist}: {', '.join(missing)}")
    use_spares(used)
    spares = [name for name in netlist.instances if is_spare(name)]
    spare_flops = []
    clocked_spares = []
    for name in spares:
        cell, pins = netlist.instances[name]
        if cell not in liberty.flops:
            continue
        spare_flops.append(name)
        clock_pins = sorted(liberty.clock_pins[cell])
        net = pins.get(clock_pins[0]) if clock_pins else None
        driver = netlist.drivers.get(net)
        tie = liberty.constant(netlist.instances[driver[0]][0]) if driver else None
        if tie != "0":
            clocked_spares.append((name, net or "open"))

    flops = {name: (cell, pins) for name, (cell, pins) in netlist.instances.items()
             if cell in liberty.flops and not is_spare(name)}
    if not flops:
        sys.exit(f"gated_share: no flops in {args.netlist}")

    free = []
    gated = 0
    gates_used = set()
    for name, (cell, pins) in flops.items():
        clock_pins = sorted(liberty.clock_pins[cell])
        kind, source = clock_source(netlist, liberty, pins.get(clock_pins[0]) if clock_pins else None)
        if kind == "gate":
            gated += 1
            gates_used.add(source)
        else:
            free.append((name, kind, source))

    share = 100.0 * gated / len(flops)
    print(f"gated_share: {args.netlist}")
    if used:
        print(f"gated_share: {len(used)} spare cells in use by an ECO, counted with the design: {', '.join(sorted(used))}")
    if spares:
        print(f"gated_share: {len(spares):,} spare cells, {len(spare_flops)} spare flops not counted")
    else:
        print("gated_share: no spare cells")
    print(f"gated_share: {gated} of {len(flops)} design flops behind {len(gates_used)} clock gates, {share:.2f}%")
    print(f"gated_share: {len(free)} free-running flops")
    for name, kind, source in sorted(free):
        print(f"free {name.lstrip(chr(92))} ({kind} {source.lstrip(chr(92))})")

    for name, net in sorted(clocked_spares):
        print(f"clocked spare {name.lstrip(chr(92))} (clock {net.lstrip(chr(92))})")
    if clocked_spares:
        print(f"gated_share: FAIL, spare flops with a clock that is not tied low: {len(clocked_spares)}")
        sys.exit(1)
    if share < args.limit:
        print(f"gated_share: FAIL {share:.2f}% is under the limit of {args.limit:g}%")
        sys.exit(1)
    print(f"gated_share: PASS {share:.2f}%, limit {args.limit:g}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Moves the net activity of a simulation's SAIF onto the cell pins of a DEF, for read_saif.

read_saif annotates only pins of the instances in a SAIF's scopes, and the simulator writes the nets
of the flat netlist under one scope, so the activity of each net is written again for every pin on it.
"""

import argparse
import re
import sys

RECORD = re.compile(r"^\((\S+)\s+(\((?:T0|T1|TX|TZ|TC|IG|TB)\b.*)\)\s*$")


def plain(name):
    return name.replace("\\", "")


def saif_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_activity(path):
    header = {}
    activity = {}
    for line in open(path):
        line = line.strip()
        for key in ("TIMESCALE", "DURATION"):
            if line.startswith(f"({key} "):
                header[key] = line[len(key) + 2:-1]
        match = RECORD.match(line)
        if match:
            activity[plain(match.group(1))] = match.group(2)
    return header, activity


def read_connections(path):
    # Connections of each net, ahead of any routing in its entry
    nets = {}
    ports = set()
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"saif_pins: no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        nets[plain(name)] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        ports.update(pin for inst, pin in pins if inst == "PIN")
    return nets, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net activity from the simulation")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scope", required=True, help="name of the top scope to write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-nets", type=float, default=95.0, help="lowest share of nets found, percent")
    args = parser.parse_args()

    header, activity = read_activity(args.saif)
    if "DURATION" not in header or not activity:
        sys.exit(f"saif_pins: {args.saif} has no duration or no nets")
    nets, ports = read_connections(args.def_file)

    by_instance = {}
    found = 0
    for net, pins in nets.items():
        record = activity.get(net)
        if record is None:
            continue
        found += 1
        for inst, pin in pins:
            by_instance.setdefault(inst, []).append((pin, record))

    share = 100.0 * found / max(len(nets), 1)
    pin_count = sum(len(p) for p in by_instance.values())
    print(f"saif_pins: {found} of {len(nets)} nets ({share:.1f}%) found in {args.saif}, {pin_count} pins, "
          f"duration {header['DURATION']} x {header.get('TIMESCALE', '?')}")
    if share < args.min_nets:
        sys.exit(f"saif_pins: FAIL, under {args.min_nets:g}% of the nets have activity")

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n(DURATION {header['DURATION']})\n")
        out.write(f"(INSTANCE {args.scope}\n(NET\n")
        for port in sorted(ports):
            if plain(port) in activity:
                out.write(f"({saif_name(port)} {activity[plain(port)]})\n")
        out.write(")\n")
        for inst, pins in by_instance.items():
            out.write(f"(INSTANCE {saif_name(inst)}\n(NET\n")
            for pin, record in pins:
                out.write(f"({saif_name(pin)} {record})\n")
            out.write(")\n)\n")
        out.write(")\n)\n")


if __name__ == "__main__":
    main()

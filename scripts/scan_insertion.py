#!/usr/bin/env python3
"""Places in the scan chains where a spare flop adds the least wire, from a DEF and the stitch stage's chain file.
The flop goes between two neighbours of clk. The figure is the Manhattan length from the one before to the
spare and on to the next, less the hop between them that it replaces."""

import argparse
import sys

from check_spares import read_components
from scan_lengths import read_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--chains", required=True, help="chain file of the stitch stage")
    parser.add_argument("--flop", required=True, help="spare flop to put in")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    components = read_components(args.def_file)
    if args.flop not in components:
        sys.exit(f"scan_insertion: no {args.flop} in {args.def_file}")
    _master, _status, x, y, _orient = components[args.flop]

    def distance(first, second):
        return abs(first[2] - second[2]) + abs(first[3] - second[3])

    spare = components[args.flop]
    lead_counts = {}
    for line in open(args.chains):
        words = line.split()
        if words[:1] == ["stitch_chain"]:
            lead_counts[int(words[1])] = int(words[2])

    # The clk_cfg flops lead their chain, so places among them are left out
    places = []
    for index, names in read_chains(args.chains).items():
        for position in range(lead_counts[index], len(names) - 1):
            before, after = components[names[position]], components[names[position + 1]]
            added = distance(before, spare) + distance(spare, after) - distance(before, after)
            places.append((added, index, position, names[position], names[position + 1],
                           distance(before, spare), distance(spare, after)))
    places.sort()
    print(f"scan_insertion: {args.flop} at {x:.1f}, {y:.1f} um")
    print(f"{'added':>7s} {'chain':>5s} {'after':>5s}  {'to spare':>8s} {'to next':>8s}  flops")
    for added, index, position, before, after, to_spare, to_next in places[:args.count]:
        print(f"{added:7.1f} {index:5d} {position:5d}  {to_spare:8.1f} {to_next:8.1f}  {before} -> {after}")


if __name__ == "__main__":
    main()

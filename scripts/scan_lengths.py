#!/usr/bin/env python3
"""Scan chain lengths from the stitch stage's chain script, as plusargs of the shift simulation."""

import argparse
import re
import sys

CHAINS = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.tcl of the stitch stage")
    args = parser.parse_args()

    lengths = {}
    for line in open(args.chains):
        match = re.match(r"stitch_chain\s+(\d+)\s+(\d+)\s+\{(.*)\}\s*$", line)
        if match:
            lengths[int(match.group(1))] = len(re.findall(r"\{[^{}]+\}", match.group(3)))

    if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) < 1:
        sys.exit(f"scan_lengths: {args.chains} holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    print(" ".join(f"+length{index}={lengths[index]}" for index in range(CHAINS)))


if __name__ == "__main__":
    main()

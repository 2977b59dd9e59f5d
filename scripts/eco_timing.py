#!/usr/bin/env python3
"""Worst slacks of an ECO layout against its base, by mode and corner, from the timing sessions' tables."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def read_tables(folder):
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.tsv"
            if not path.is_file():
                sys.exit(f"eco_timing: {path} is missing")
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 5:
                    sys.exit(f"eco_timing: {path}: not a row of five fields: {line}")
                rows[tuple(fields[:3])] = (fields[3], fields[4])
            if (mode, corner, "-") not in rows:
                sys.exit(f"eco_timing: {path} has no worst slacks")
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the base's tables")
    parser.add_argument("--after", required=True, help="folder of the ECO layout's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, after = read_tables(args.before), read_tables(args.after)
    lines = [f"{'Worst slack (ns)':28s} {'before':>10s} {'after':>10s}"]
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            for index, side in enumerate(("setup", "hold")):
                old = number(before[(mode, corner, "-")][index])
                new = number(after[(mode, corner, "-")][index])
                if old is None or new is None:
                    failures.append(f"{mode} {corner} {side}: no timed path")
                    continue
                lines.append(f"{f'{mode}, {corner}, {side}':28s} {old:10.3f} {new:10.3f}")
                if new < 0:
                    failures.append(f"{mode} {corner} {side} {new:.3f} ns")

    # The register inputs that the change connected exist only in the ECO layout
    pins = sorted({key[2] for key in after if key[2] != "-"})
    if pins:
        lines += ["", "Register inputs that the change connected (ns)"]
        lines.append(f"{'':48s} " + " ".join(f"{f'{mode} {corner}':>15s}" for mode in MODES for corner in CORNERS))
        for pin in pins:
            for index, side in enumerate(("setup", "hold")):
                cells = []
                for mode in MODES:
                    for corner in CORNERS:
                        value = after.get((mode, corner, pin), ("-", "-"))[index]
                        cells.append(f"{value if value == '-' else f'{float(value):.3f}':>15s}")
                        if value != "-" and float(value) < 0:
                            failures.append(f"{pin} {mode} {corner} {side} {float(value):.3f} ns")
                lines.append(f"{pin + ', ' + side:48s} " + " ".join(cells))

    for failure in failures:
        lines.append(f"FAIL {failure}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()

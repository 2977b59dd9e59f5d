#!/usr/bin/env python3
"""Scan chains by location and the scan_en buffer tree, from the flop list of the stitch stage."""

import argparse
import sys

CHAINS = 8
TREE_FANOUT = 8
HILBERT_ORDER = 10


def hilbert_index(x, y, order=HILBERT_ORDER):
    side = 1 << order
    index = 0
    step = side >> 1
    while step:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x, y = side - 1 - x, side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def read_flops(path):
    flops = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["x"], row["y"] = float(row["x"]), float(row["y"])
            row["first_stage"] = row["first_stage"] == "1"
            row["reset"] = row["reset"] == "1"
            flops.append(row)
    return flops


def curve_order(items, box):
    x0, y0, x1, y1 = box
    side = (1 << HILBERT_ORDER) - 1

    def key(item):
        gx = int((item["x"] - x0) / max(x1 - x0, 1e-6) * side)
        gy = int((item["y"] - y0) / max(y1 - y0, 1e-6) * side)
        return hilbert_index(gx, gy)

    return sorted(items, key=key)


def with_pairs(ordered):
    # Put each synchronizer's second stage right behind its first
    by_name = {flop["name"]: flop for flop in ordered}
    followers = {flop["second"] for flop in ordered if flop["first_stage"] and flop["second"] in by_name}
    result = []
    for flop in ordered:
        if flop["name"] in followers:
            continue
        result.append(flop)
        if flop["first_stage"] and flop["second"] in by_name:
            result.append(by_name[flop["second"]])
    return result


def centroid(items):
    return (sum(i["x"] for i in items) / len(items), sum(i["y"] for i in items) / len(items))


def end_safely(chain):
    # A chain ends on a flop with a reset that is no synchronizer's first stage, so that scan_out is
    # known after a reset in functional mode and no crossing ends at a port.
    def fits(flop):
        return flop["reset"] and not flop["first_stage"]

    if not chain or fits(chain[-1]):
        return chain
    for index in range(len(chain) - 2, -1, -1):
        if fits(chain[index]):
            chain[index], chain[-1] = chain[-1], chain[index]
            return chain
    sys.exit("scan_chains: a chain holds no flop with a reset to end on")


def build_chains(flops, box):
    config = [f for f in flops if f["domain"] == "clk_cfg"]
    core = [f for f in flops if f["domain"] == "clk"]
    other = [f for f in flops if f["domain"] not in ("clk", "clk_cfg")]
    if other:
        sys.exit(f"scan_chains: {len(other)} flops on no known clock, first {other[0]['name']}")

    total = len(flops)
    sizes = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
    config = with_pairs(curve_order(config, box))
    core = with_pairs(curve_order(core, box))
    if len(config) > sizes[-1]:
        sys.exit(f"scan_chains: {len(config)} clk_cfg flops do not fit one chain of {sizes[-1]}")

    # The clk_cfg flops lead one chain; pick the core segment that lies nearest them
    best = None
    target = centroid(config) if config else (0.0, 0.0)
    for slot in range(CHAINS):
        lengths = [size - (len(config) if index == slot else 0) for index, size in enumerate(sizes)]
        start = sum(lengths[:slot])
        segment = core[start:start + lengths[slot]]
        if not segment:
            continue
        head = segment[0]
        distance = abs(head["x"] - target[0]) + abs(head["y"] - target[1])
        if best is None or distance < best[0]:
            best = (distance, slot, lengths)
    _, slot, lengths = best

    chains = []
    start = 0
    for index in range(CHAINS):
        segment = core[start:start + lengths[index]]
        start += lengths[index]
        lead = config if index == slot else []
        chains.append((len(lead), lead + end_safely(segment)))
    return chains


def split(items, limit):
    if len(items) <= limit:
        return [items]
    xs = [i["x"] for i in items]
    ys = [i["y"] for i in items]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(items, key=lambda i: i[axis])
    half = len(ordered) // 2
    return split(ordered[:half], limit) + split(ordered[half:], limit)


def build_tree(sinks):
    # Levels of buffers, each driving at most TREE_FANOUT loads, up to one root buffer at scan_en
    buffers = []
    level = 0
    loads = sinks
    while True:
        groups = split(loads, TREE_FANOUT)
        made = []
        for number, group in enumerate(groups):
            x, y = centroid(group)
            name = f"scan_enable_buffer_{level}_{number}"
            cell = "sg13g2_buf_2" if level == 0 else "sg13g2_buf_4"
            made.append({"name": name, "cell": cell, "x": x, "y": y, "loads": group})
        buffers.append(made)
        if len(made) == 1:
            return buffers
        loads = made
        level += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--sinks", required=True, help="scan-enable pins: instance, pin, x, y")
    parser.add_argument("--box", required=True, nargs=4, type=float)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chains = build_chains(flops, args.box)
    sinks = []
    with open(args.sinks) as table:
        for line in table:
            inst, pin, x, y = line.rstrip("\n").split("\t")
            sinks.append({"name": inst, "pin": pin, "x": float(x), "y": float(y)})
    tree = build_tree(sinks)

    lines = []
    for index, (lead, chain) in enumerate(chains):
        names = " ".join("{" + flop["name"] + "}" for flop in chain)
        lines.append(f"stitch_chain {index} {lead} {{{names}}}")
    for level in reversed(tree):
        for buffer in level:
            lines.append(f"add_enable_buffer {buffer['name']} {buffer['cell']} {buffer['x']:.3f} {buffer['y']:.3f}")
    for level in tree:
        for buffer in level:
            loads = " ".join("{" + load["name"] + " " + load.get("pin", "A") + "}" for load in buffer["loads"])
            lines.append(f"drive_enable_loads {buffer['name']} {{{loads}}}")
    lines.append(f"drive_enable_loads scan_en {{{{{tree[-1][0]['name']} A}}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    lengths = [len(chain) for _, chain in chains]
    print(f"scan_chains: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(len(level) for level in tree)} scan_en buffers in {len(tree)} levels")


if __name__ == "__main__":
    main()

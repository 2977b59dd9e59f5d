#!/usr/bin/env python3
"""Split of the power check's instance power by unit and by kind, written as reStructuredText tables."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from datetime import datetime, timezone

from netlist import Liberty, Netlist, is_spare, use_spares

CLOCK_PORTS = ["clk", "clk_cfg"]

# Multiplier lanes, by the names of their registers and gates
LANES = [
    ("g lane multiplier", r"u_rls\.u_g_multiplier\."),
    ("update lane multiplier", r"u_rls\.u_update_multiplier\."),
    ("weight lane multiplier", r"u_weight\.u_multiplier\."),
    ("combiner MAC", r"u_combiner\.(operand_|product_|sum_|u_mac_gate)"),
]

UNITS = {
    "u_input": "input unit",
    "u_estimator": "estimator",
    "u_history": "history banks",
    "u_rls": "RLS engine",
    "u_weight": "weight unit",
    "u_combiner": "combiner",
    "u_regs": "register file",
    "u_cfg_port": "register port",
    "u_core_reset": "reset synchronizers",
    "u_cfg_reset": "reset synchronizers",
}
SHARED = "shared (no unit takes half the fan-out)"
SPARES = "spare cells"

KINDS = ["free-running clock tree", "gated clock branches", "clock gates", "registers", "combinational",
         "repair buffers", "scan enable tree", SPARES]
REPAIR = re.compile(r"^(rebuffer|hold|fanout|load_slew|input|output|split|wire|max_length)\d")


def plain(name):
    return name.strip().replace("\\", "")


def group_of(name):
    """Lane or unit of an instance named from the RTL, or the spare cells, else None."""
    if is_spare(name):
        return SPARES
    # A block that wraps grake names its units one level down
    prefix = os.environ.get("DESIGN_PREFIX", "")
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    for lane, pattern in LANES:
        if re.match(pattern, name):
            return lane
    top = re.match(r"(u_\w+?)(\[\d+\])?\.", name)
    if top and top.group(1) in UNITS:
        return UNITS[top.group(1)]
    return None


def unit_of_group(group):
    return {"g lane multiplier": "RLS engine", "update lane multiplier": "RLS engine",
            "weight lane multiplier": "weight unit", "combiner MAC": "combiner"}.get(group, group)


class Design:
    def __init__(self, netlist, liberty):
        self.liberty = liberty
        self.cells = {plain(n): (cell, {p: plain(net) for p, net in pins.items()})
                      for n, (cell, pins) in netlist.instances.items()}
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin in liberty.inputs(cell):
                if pin in pins:
                    self.loads.setdefault(pins[pin], []).append((name, pin))
            for pin in liberty.outputs(cell):
                if pin in pins:
                    self.driver[pins[pin]] = name

    def outputs(self, name):
        cell, pins = self.cells[name]
        return [pins[p] for p in self.liberty.outputs(cell) if p in pins]

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [pins[p] for p in self.liberty.inputs(cell) if p in pins]

    def is_register(self, cell):
        return cell in self.liberty.flops or cell in self.liberty.latches or cell.startswith("RM_")

    def clock_network(self):
        """Repeaters and gates of the clock trees, each marked free-running or gated."""
        network = {}
        pending = [(port, False) for port in CLOCK_PORTS]
        while pending:
            net, gated = pending.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if cell in self.liberty.gates:
                    if pin in self.liberty.clock_pins[cell] and name not in network:
                        network[name] = ("gate", gated)
                        pending += [(out, True) for out in self.outputs(name)]
                elif self.liberty.repeater_input(cell) == pin and name not in network:
                    network[name] = ("repeater", gated)
                    pending += [(out, gated) for out in self.outputs(name)]
        return network

    def votes(self):
        """Lane or unit of every cell: its own name, or the share of its fan-out that reaches each."""
        fixed = {}
        for name in self.cells:
            group = group_of(name)
            if group:
                fixed[name] = group
        memo = {}
        visiting = set()

        def leaves(name):
            # Fan-out of one cell, iteratively, down to cells named from the RTL. A loop through unnamed
            # cells is cut where it closes.
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in memo or (not expanded and current in visiting):
                    continue
                children = [load for net in self.outputs(current) for load, _pin in self.loads.get(net, [])]
                if not expanded:
                    visiting.add(current)
                    stack.append((current, True))
                    stack += [(c, False) for c in children
                              if c not in fixed and c not in memo and c not in visiting]
                    continue
                visiting.discard(current)
                total = {}
                for child in children:
                    share = {fixed[child]: 1.0} if child in fixed else memo.get(child, {})
                    for group, weight in share.items():
                        total[group] = total.get(group, 0.0) + weight
                size = sum(total.values())
                memo[current] = {g: w / size for g, w in total.items()} if size else {}
            return memo[name]

        def best(name):
            if name in fixed:
                return fixed[name]
            share = leaves(name)
            return max(share, key=share.get) if share else None

        result = {}
        for name in self.cells:
            if name in fixed:
                result[name] = fixed[name]
                continue
            share = leaves(name)
            if not share:
                # Nothing named ahead (port buffers on outputs): take the driver's side instead
                share = {}
                for net in self.inputs(name):
                    group = best(self.driver[net]) if net in self.driver else None
                    if group:
                        share[group] = share.get(group, 0) + 1
            if not share:
                result[name] = SHARED
                continue
            group, weight = max(share.items(), key=lambda item: item[1])
            result[name] = group if weight >= 0.5 * sum(share.values()) else SHARED
        return result


def kind_of(design, network, name, cell):
    if is_spare(name):
        return SPARES
    if name in network:
        role, gated = network[name]
        if role == "gate":
            return "clock gates"
        return "gated clock branches" if gated else "free-running clock tree"
    if design.is_register(cell):
        return "registers"
    if name.startswith("scan_enable_buffer"):
        return "scan enable tree"
    if REPAIR.match(name) and design.liberty.repeater_input(cell):
        return "repair buffers"
    return "combinational"


def read_instances(path):
    power = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"power_split: {path}: unreadable line {line.strip()!r}")
        power[plain(fields[0])] = (fields[1], float(fields[5]))
    if not power:
        sys.exit(f"power_split: {path} is empty")
    return power


SPARE_COLUMNS = ["spares_internal_mw", "spares_switching_mw", "spares_leakage_mw", "spares_mw"]


def read_summary(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    header = lines[0]
    rows = {fields[0]: dict(zip(header[1:], map(float, fields[1:]))) for fields in lines[1:] if fields[0]}
    if not rows:
        sys.exit(f"power_split: no runs in {path}")
    return rows


def gate_placement(design, network, def_path):
    """Where the first-level gates of clk stand: buffers from the pin and distance from the sinks' centroid."""
    units, places = None, {}
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if not units or not places:
        sys.exit(f"power_split: no placed components in {def_path}")
    sinks = [places[n] for n, (cell, _p) in design.cells.items()
             if design.is_register(cell) and n in places and not n.startswith("u_cfg") and not is_spare(n)]
    cx = sum(x for x, _ in sinks) / len(sinks) / units
    cy = sum(y for _, y in sinks) / len(sinks) / units

    depth = {}
    pending = [("clk", 0)]
    while pending:
        net, buffers = pending.pop()
        for name, pin in design.loads.get(net, []):
            role = network.get(name)
            if role is None or name in depth:
                continue
            depth[name] = buffers
            if role == ("repeater", False):
                pending += [(out, buffers + 1) for out in design.outputs(name)]
    first = [n for n, d in depth.items() if network[n] == ("gate", False)]
    second = [n for n, (role, gated) in network.items() if role == "gate" and gated]
    distances = [((places[n][0] / units - cx) ** 2 + (places[n][1] / units - cy) ** 2) ** 0.5
                 for n in first if n in places]
    levels = [depth[n] for n in first]
    free = sum(1 for role in network.values() if role == ("repeater", False))
    return {"first": len(first), "second": len(second), "centroid": (cx, cy), "free": free,
            "levels": (min(levels), max(levels)) if levels else (0, 0),
            "distance": (min(distances), max(distances)) if distances else (0, 0)}


def spef_nets(path):
    names, nets = {}, set()
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.add(plain(names.get(token, token)))
            elif re.match(r"\*\d+\s", line) and not nets:
                token, name = line.split(None, 1)
                names[token] = name
    return nets


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--power-dir", required=True, help="folder of the power check's results")
    parser.add_argument("--runs", required=True, help="run names, full load first")
    parser.add_argument("--limits", required=True, help="run and limit pairs, percent")
    parser.add_argument("--gated-share", required=True, help="log of the gated-share check on the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spare", action="append", default=[],
                        help="a spare that an ECO has taken into use, counted with the design")
    args = parser.parse_args()
    use_spares(args.used_spare)

    runs = args.runs.split()
    limits = dict(zip(args.limits.split()[::2], map(float, args.limits.split()[1::2])))
    summary = read_summary(os.path.join(args.power_dir, "summary.tsv"))
    missing = [r for r in runs if r not in summary]
    if missing:
        sys.exit(f"power_split: runs {missing} are not in the summary")
    power = {run: read_instances(os.path.join(args.power_dir, f"{run}.instances.tsv")) for run in runs}

    gated_text = open(args.gated_share).read()
    gated = re.search(r"gated_share: (\d+) of (\d+) design flops behind (\d+) clock gates, ([\d.]+)%", gated_text)
    verdict = re.search(r"gated_share: (PASS|FAIL) .*limit ([\d.]+)%", gated_text)
    spare_flops = re.search(r"gated_share: ([\d,]+) spare cells, (\d+) spare flops not counted|gated_share: no spare cells",
                            gated_text)
    if not gated or not verdict or not spare_flops:
        sys.exit(f"power_split: no share of gated flops or no count of spare flops in {args.gated_share}")
    missing = [column for column in SPARE_COLUMNS if column not in summary[runs[0]]]
    if missing:
        sys.exit(f"power_split: no {', '.join(missing)} in the summary")

    liberty = Liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    design = Design(netlist, liberty)
    network = design.clock_network()
    groups = design.votes()
    placement = gate_placement(design, network, args.def_file)

    # Sums by kind, unit and lane
    by_kind = {run: {} for run in runs}
    by_unit = {run: {} for run in runs}
    by_lane = {run: {} for run in runs}
    srams = {run: 0.0 for run in runs}
    unknown = set()
    for run in runs:
        for name, (cell, total) in power[run].items():
            if name not in design.cells:
                unknown.add(name)
                continue
            group = groups[name]
            if cell.startswith("RM_"):
                srams[run] += total
                continue
            kind = kind_of(design, network, name, cell)
            by_kind[run][kind] = by_kind[run].get(kind, 0.0) + total
            unit = unit_of_group(group)
            by_unit[run][unit] = by_unit[run].get(unit, 0.0) + total
            if group != unit:
                by_lane[run][group] = by_lane[run].get(group, 0.0) + total
    if unknown:
        sys.exit(f"power_split: {len(unknown)} instances of the power check are not in {args.netlist}, "
                 f"e.g. {sorted(unknown)[0]}")

    full = runs[0]
    cells = {run: summary[run]["cells_mw"] for run in runs}
    lines = [
        ".. Generated by scripts/power_split.py in make power; do not edit.",
        "",
    ]
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True).stdout.strip()
    # The generated tables are outputs, so a rewritten one does not count as a change of the sources
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", ".", ":(exclude)doc/*_figures.rst"]).returncode != 0
    spef = f"``{args.spef}`` ({digest(args.spef)})" if args.spef else "no SPEF (wires estimated from the placement)"
    lines += [
        f"These tables were written by ``make power`` on commit {commit or 'unknown'}"
        f"{' with uncommitted changes' if dirty else ''}, on "
        f"{datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}, from the netlist ``{args.netlist}`` "
        f"({digest(args.netlist)}), the DEF ``{args.def_file}`` ({digest(args.def_file)}) and {spef}, "
        "at the typical corner. The hashes are the first twelve digits of each file's SHA-256.",
        "",
    ]

    rows = []
    for run in runs:
        ratio = 100.0 * cells[run] / cells[full]
        limit = limits.get(run)
        rows.append([f"``{run}``", f"{cells[run]:.3f}", f"{summary[run]['spares_mw']:.4f}",
                     f"{summary[run]['srams_mw']:.3f}", f"{summary[run]['annotated_pct']:.1f}%",
                     "" if run == full else f"{ratio:.1f}%", "" if limit is None else f"{limit:g}%",
                     "" if limit is None else ("met" if ratio <= limit else "**missed**")])
    lines += table("Standard-cell power of each run (mW, typical), spare cells included",
                   ["Run", "Standard cells", "Of which spare cells", "SRAMs, apart", "Pins annotated",
                    "Ratio to full load", "Limit", "Verdict"], rows)

    def split_rows(sums, order):
        result = []
        for key in order:
            values = [sums[run].get(key, 0.0) for run in runs]
            result.append([key] + [f"{v:.3f}" for v in values])
        result.append(["sum"] + [f"{sum(sums[run].values()):.3f}" for run in runs])
        return result

    header = ["Group"] + [f"``{run}``" for run in runs]
    kinds = [k for k in KINDS if any(by_kind[run].get(k) for run in runs)]
    lines += table("Standard-cell power by kind (mW)", ["Kind"] + header[1:], split_rows(by_kind, kinds))
    units = sorted({u for run in runs for u in by_unit[run]}, key=lambda u: -by_unit[full].get(u, 0.0))
    lines += table("Standard-cell power by unit (mW)", ["Unit"] + header[1:], split_rows(by_unit, units))
    lane_rows = []
    for lane, _pattern in LANES:
        values = [by_lane[run].get(lane, 0.0) for run in runs]
        lane_rows.append([lane] + [f"{v:.3f}" for v in values])
    lines += table("Multiplier lanes, registers and logic (mW)", ["Lane"] + header[1:], lane_rows)
    lines += table("SRAMs (mW), not in the ratios", ["Macros"] + header[1:],
                   [["seven SRAMs"] + [f"{srams[run]:.3f}" for run in runs]])
    spare_rows = [[label] + [f"{1e3 * summary[run][column]:.3f}" for run in runs]
                  for label, column in zip(["internal", "switching", "leakage", "total"], SPARE_COLUMNS)]
    lines += table("Spare cells (uW), in the standard-cell power and the ratios", ["Power"] + header[1:], spare_rows)

    share, flops, gates, percent = gated.group(1), gated.group(2), gated.group(3), gated.group(4)
    spares_apart = f" The {spare_flops.group(2)} spare flops are counted apart." if spare_flops.group(2) else ""
    lines += [
        f"The gated-share check on the same netlist finds {int(share):,} of the design's {int(flops):,} flops "
        f"behind {gates} clock gates ({percent}%, {verdict.group(1)} against {verdict.group(2)}%).{spares_apart} "
        f"Of the gates, {placement['first']} are clocked from the free-running tree of ``clk`` and {placement['second']} sit "
        f"behind another gate. The first-level gates stand {placement['levels'][0]} to {placement['levels'][1]} "
        f"buffers below the ``clk`` pin and {placement['distance'][0]:.0f} to {placement['distance'][1]:.0f} um "
        f"from the centroid of the core's registers ({placement['centroid'][0]:.0f}, "
        f"{placement['centroid'][1]:.0f}) um. The free-running part of both trees has {placement['free']} "
        "buffers and inverters.",
        "",
    ]
    if args.spef:
        wired = {net for net, loads in design.loads.items() if loads and net in design.driver}
        bare = sorted(wired - spef_nets(args.spef))
        kinds = sorted({re.sub(r"\d+", "N", net) for net in bare})
        lines += [
            f"Of the {len(wired):,} driven and loaded nets of the netlist, {len(bare):,} have no parasitics in the "
            "SPEF" + (f" (names of the form {', '.join('``' + k + '``' for k in kinds[:4])})" if bare else "")
            + ", so the timer counts only their pin capacitance.",
            "",
        ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"power_split: {args.out}, {len(design.cells)} instances, "
          + ", ".join(f"{run} {sum(by_kind[run].values()):.3f} mW in the split against {cells[run]:.3f}"
                      for run in runs) + ", spare cells included in both")
    for run in runs:
        if abs(sum(by_kind[run].values()) - cells[run]) > 0.001 * cells[run]:
            sys.exit(f"power_split: the split of {run} does not add up to the check's standard-cell power")
        if abs(by_kind[run].get(SPARES, 0.0) - summary[run]["spares_mw"]) > 1e-6:
            sys.exit(f"power_split: the spare cells of {run} draw {by_kind[run].get(SPARES, 0.0):.6f} mW in the split "
                     f"against {summary[run]['spares_mw']:.6f} mW in the check")


if __name__ == "__main__":
    main()

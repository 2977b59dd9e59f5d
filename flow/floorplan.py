#!/usr/bin/env python3
"""Die, macro places and pin sides of grake and grake4, written as Tcl for the floorplan stage."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# grake's outline was frozen with the RTL (53% utilization, 1.6:1), so it no longer follows the netlist
DIE_WIDTH = 2261.28
DIE_HEIGHT = 1409.94
CORE_MARGIN_X = 21 * SITE_WIDTH
CORE_MARGIN_Y = 3 * ROW_HEIGHT

BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MATRIX_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_HALO = 5.0
# The channel between facing banks holds their capture and write registers. At 50 um global routing
# overflowed by 142 tracks at the channels' east mouths. At 80 um the first global route still ended with
# up to 18 edges over the adjusted capacity inside a channel, just west of the control pins, where the
# banks' data pins and their registers meet the routes along the channel; 100 um gives it a quarter more
# tracks.
PAIR_CHANNEL = 100.0
PAIR_GAP = 2 * MACRO_HALO
# The banks' address, enable and clock pins sit 376 to 408 um from their west edge, where the two facing
# pin rows, their hold buffers and the clock branches of the channel meet. The global router's tightest
# spot was always there, at 90 to 92% of Metal2, and a changed clock tree took it up to 3 tracks over.
# Cells are kept out of that part of each channel.
CONTROL_PINS = (366.0, 418.0)
STACK_TO_MATRIX = 40.0
PAIR_WORDS = {1: "one", 2: "two", 3: "three"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def count_instances(netlist, known):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def sized_die(area, utilization, aspect):
    """Die of the given aspect whose core holds the cell and macro area at the given utilization"""
    core_area = area / utilization
    margin_x, margin_y = 2 * CORE_MARGIN_X, 2 * CORE_MARGIN_Y
    # (aspect h - mx)(h - my) = core_area
    a, b, c = aspect, -(margin_x + aspect * margin_y), margin_x * margin_y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return snap_up(aspect * height, SITE_WIDTH), snap_up(height, ROW_HEIGHT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--size-tcl", required=True, help="die and core areas, written as Tcl")
    parser.add_argument("--place-tcl", required=True, help="macro and pin placement, written as Tcl")
    parser.add_argument("--banks", type=int, default=6, help="history banks, one for each delay")
    parser.add_argument("--die", type=float, nargs=2, default=(DIE_WIDTH, DIE_HEIGHT), metavar=("WIDTH", "HEIGHT"),
                        help="fixed die in um")
    parser.add_argument("--utilization", type=float, help="size the die for this utilization in percent instead")
    parser.add_argument("--aspect", type=float, default=1.6, help="die width over height when sized")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    bank_count = args.banks
    if counts.get(BANK_MASTER, 0) != bank_count or counts.get(MATRIX_MASTER, 0) != 1 or bank_count % 2:
        sys.exit(f"floorplan: expected {bank_count} history banks in pairs and one matrix SRAM, "
                 f"found {dict((m, counts.get(m, 0)) for m in (BANK_MASTER, MATRIX_MASTER))}")

    die_width, die_height = args.die
    if args.utilization:
        area = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items())
        die_width, die_height = sized_die(area, args.utilization / 100, args.aspect)
        print(f"floorplan: {sum(counts.values())} cells and macros of {area:.0f} um2 at {args.utilization}%")
    core_x, core_y = CORE_MARGIN_X, CORE_MARGIN_Y
    core_width = die_width - 2 * CORE_MARGIN_X
    core_height = die_height - 2 * CORE_MARGIN_Y

    bank_width, bank_height = sizes[BANK_MASTER]
    matrix_width = sizes[MATRIX_MASTER][0]
    matrix_x = core_x + snap_up(bank_width + STACK_TO_MATRIX, SITE_WIDTH)
    if matrix_x + matrix_width > core_x + core_width:
        sys.exit(f"floorplan: matrix SRAM ends past the core at x {matrix_x + matrix_width:.1f} um")

    # Bank pairs from the south edge: MX below (pins up), R0 above (pins down)
    places = []
    control_blocks = []
    lower_y = core_y
    for pair in range(bank_count // 2):
        upper_y = core_y + snap_up(lower_y + bank_height + PAIR_CHANNEL - core_y, ROW_HEIGHT)
        places.append((2 * pair, core_x, lower_y, "MX"))
        places.append((2 * pair + 1, core_x, upper_y, "R0"))
        control_blocks.append((core_x + CONTROL_PINS[0], lower_y + bank_height + MACRO_HALO,
                               core_x + CONTROL_PINS[1], upper_y - MACRO_HALO))
        lower_y = core_y + snap_up(upper_y + bank_height + PAIR_GAP - core_y, ROW_HEIGHT)
    stack_height = lower_y - PAIR_GAP - core_y

    if stack_height > core_height - 2 * ROW_HEIGHT:
        sys.exit(f"floorplan: bank stack of {stack_height:.1f} um does not fit a core {core_height:.1f} um high")

    # Clock pin at the south-west corner, between the first two TopMetal1 straps
    clock_x = 40.0
    # Finger pins east of the bank stack, still in the west half. Spread over the stack, they left the
    # first global route 17 tracks over in a column across the top bank, where TopMetal1 has one free
    # track in a gcell.
    finger_start = core_x + bank_width + 2 * MACRO_HALO
    matrix_end = matrix_x + matrix_width

    with open(args.size_tcl, "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n"
                  f"set core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}\n"
                  f"set macro_halo {MACRO_HALO}\n")

    lines = [
        f"# History banks, west, {PAIR_WORDS[bank_count // 2]} facing pairs",
        "set banks {}",
        "set matrix {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "    set master [[$inst getMaster] getName]",
        f"    if {{$master eq \"{BANK_MASTER}\"}} {{ lappend banks [$inst getName] }}",
        f"    if {{$master eq \"{MATRIX_MASTER}\"}} {{ lappend matrix [$inst getName] }}",
        "}",
        "set banks [lsort -dictionary $banks]",
        f"if {{[llength $banks] != {bank_count} || [llength $matrix] != 1}} {{",
        '    error "floorplan: found [llength $banks] history banks and [llength $matrix] matrix SRAMs"',
        "}",
    ]
    for index, x, y, orientation in places:
        lines.append(f"place_macro -macro_name [lindex $banks {index}] -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation}")
    lines += ["", "# Bank control pins, kept free of cells"]
    lines += [f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}" for x0, y0, x1, y1 in control_blocks]
    lines += [
        "",
        "# Matrix SRAM, south edge, pins up",
        f"place_macro -macro_name [lindex $matrix 0] -location {{{matrix_x:.3f} {core_y:.3f}}} -orientation MX",
        "",
        "# Pins",
        "proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }",
        f"set_io_pin_constraint -pin_names clk -region bottom:{clock_x - 2:.2f}-{clock_x + 2:.2f}",
        f"set_io_pin_constraint -pin_names [port_names {{fin_*}}] -region top:{finger_start:.2f}-{die_width / 2:.2f}",
        f"set_io_pin_constraint -pin_names [port_names {{sym_*}}] "
        f"-region right:{core_y + 0.1 * core_height:.2f}-{core_y + 0.8 * core_height:.2f}",
        f"set_io_pin_constraint -pin_names [port_names {{cfg_* clk_cfg rst_cfg_n}}] "
        f"-region top:{core_x + 0.8 * core_width:.2f}-{core_x + core_width:.2f}",
        f"set_io_pin_constraint -pin_names [port_names {{rst_n test_mode scan_*}}] "
        f"-region bottom:{matrix_end + 20:.2f}-{core_x + core_width:.2f}",
        "place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2",
    ]
    with open(args.place_tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")


if __name__ == "__main__":
    main()

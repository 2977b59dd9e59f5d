# Clock tree, then setup and hold repair in func at the slow and the fast corner
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 7_dplace

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Clock gates at the root
# Every gate on the clk net is moved to the centroid of the clock sinks and held there while the tree is
# built. The part of the tree that runs in every cycle then ends at the gates, next to the trunk, and the
# long branches to the units lie behind the gates, where they run only when their unit has work. Left
# beside their registers, the gates pulled the always-running tree across the whole block. The few flops
# that run free go to the root as well, since each far one took a branch of its own, padded with delay
# buffers to the gated branches' depth. Their data paths have most of a cycle to cross the block.
set block [ord::get_db_block]
set sink_x 0.0
set sink_y 0.0
set sinks 0
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
}
set root_x [expr {round($sink_x / $sinks)}]
set root_y [expr {round($sink_y / $sinks)}]

set root_gates {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(slgcp|s?dfrbp)} [[$inst getMaster] getName]]} { lappend root_gates $inst }
}

# The gates stand on a grid of 12 um around the root rather than on one point, since their enables,
# branches and the always-running buffers among them overflowed the global router's Metal2 there
set columns [expr {int(ceil(sqrt([llength $root_gates])))}]
set pitch 12000
foreach inst $root_gates {
    set index [lsearch -exact $root_gates $inst]
    set column [expr {$index % $columns - ($columns - 1) / 2.0}]
    set row [expr {$index / $columns - ($columns - 1) / 2.0}]
    $inst setLocation [expr {round($root_x + $column * $pitch)}] [expr {round($root_y + $row * $pitch)}]
}

# Clock entry
# The pin is at the south-west corner, nearly 2 mm from the gathered gates. A driver in the first row
# above the pin and a second one at the gates carry clk between them in a single stage on Metal5 and
# TopMetal1, at double width and spacing. Buffered by the tree builder on the lower layers, the same way
# cost about 0.37 ns a millimetre. Both drivers and both nets are kept away from the builder and the
# repairs.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [$pin_box xMin]
set entry_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
    if {$entry_y eq "" || abs([$box yMin] - [$pin_box yMin]) < abs($entry_y - [$pin_box yMin])} {
        set entry_y [$box yMin]
    }
}
# The port keeps its own net, so the first new net is the one that the gates stay on
set clock_entry [get_full_name [insert_buffer -net clk -buffer_cell sg13g2_buf_16 -buffer_name clk_entry \
    -net_name clk_root -location [list [expr {$pin_x / 1000.0}] [expr {$entry_y / 1000.0}]]]]
set clock_root [get_full_name [insert_buffer -net [get_nets -of_objects [get_pins $clock_entry/X]] \
    -buffer_cell sg13g2_buf_16 -buffer_name clk_root -net_name clk_trunk \
    -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]]]
set entry_nets [get_nets -of_objects [get_pins [list $clock_entry/A $clock_root/A]]]

create_ndr -name clock_trunk -width {Metal5 *2 TopMetal1 *2} -spacing {Metal5 *2 TopMetal1 *2}
foreach net $entry_nets { assign_ndr -ndr clock_trunk -net [get_full_name $net] }
set_net_routing -layers Metal5-TopMetal1 $entry_nets

# The enables and branches of the gates meet at the root, and packed tight there, with the always-running
# buffers among them, they overflowed the global router's Metal2 by up to 18 tracks. Three free sites on
# each side of every gate spread them out, and the tree is built around them.
set root_cells [get_cells [lmap inst $root_gates { $inst getName }]]
set_placement_padding -instances $root_cells -left 3 -right 3
detailed_placement
puts [format "clock gates: %d gates and free flops of clk at (%.1f, %.1f) um" \
    [llength $root_gates] [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
foreach inst $root_gates { $inst setPlacementStatus FIRM }
foreach name [list $clock_entry $clock_root] {
    set inst [$block findInst $name]
    puts [format "clock entry: %s at (%.1f, %.1f) um" $name {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}]]
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [list $clock_entry $clock_root]]
set_dont_touch $entry_nets

# Tree
# IHP's fanout limit of 8 holds on clock nets too, hence leaf clusters of 8. The SRAM clock pins must
# stay level with their registers, so the tree is balanced without regard to the data paths. It is built
# under func, since the 40 ns shift clocks gave a slower tree (3.3 ns of insertion delay against 2.7).
set tree_cells {}
if {[info exists ::env(CLOCK_TREE_CELLS)]} { set tree_cells [list -buf_list $::env(CLOCK_TREE_CELLS)] }
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 300 {*}$tree_cells {*}[tool_options clock_tree]
report_cts -out_file $results/8_cts_tree.rpt

# Delay behind the root gates, where the design asks for it
if {[info exists ::env(CLOCK_GATE_PADDING)] && $::env(CLOCK_GATE_PADDING)} {
    source [file join [file dirname [info script]] gate_padding.tcl]
}

# Always-running part, again from small buffers
# The part between the root driver and the gates runs in every cycle, and the first build drives it with
# 8x and 16x buffers, as it does the long gated branches. It is built once more on the root net alone,
# from 1x to 4x buffers, with every buffer behind the gates held as it stands, so that it balances
# against the finished branches. Its buffers stand within about 100 um of each other, so the small cells
# lose little, and the trunk has left the insertion delay room for what they do lose.
proc always_running {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            lappend found [$inst getName]
            foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
        }
    }
    return $found
}
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $clock_root/X]]]]
set running [always_running $root_net]
set running_before [llength [always_running [$block findNet clk]]]
set branches {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [$inst getName] ni $running} { lappend branches [$inst getName] }
}
if {[info exists pad_buffers]} { lappend branches {*}$pad_buffers }
set_dont_touch [get_cells $branches]
# Left to the library's limit, the builder hung 12 loads on the root driver, which it did not place itself
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} \
    -sink_clustering_size 8 {*}[tool_options clock_tree]
report_cts -out_file $results/8_cts_root.rpt
unset_dont_touch [get_cells $branches]

puts [format "clock tree: %d buffers from the clk pin to the gates, %d before the part was built again" \
    [llength [always_running [$block findNet clk]]] $running_before]
foreach inst $root_gates { $inst setPlacementStatus PLACED }
set_placement_padding -instances $root_cells -left 0 -right 0


read_constraints_after_tree
estimate_parasitics -placement


# clk_cfg insertion
# In shift both clocks come from one source, and clk_cfg's own tree is 1.7 ns shorter than clk's, so every
# path between them would miss hold by about that much. Buffers at the clk_cfg pin bring its mean arrival
# up to clk's. The ECO stage trims the chain on the extracted layout.
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}
set target [mean_arrival clk]
set delays 0
while {[mean_arrival clk_cfg] < $target && $delays < 40} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk_cfg]]] -buffer_cell sg13g2_buf_2 \
        -buffer_name clk_cfg_delay_$delays -net_name clk_cfg_delay_$delays
    incr delays
}
puts [format "clk_cfg: %d buffers, mean arrival %.3f ns against %.3f ns for clk" \
    $delays [mean_arrival clk_cfg] $target]

# Repair at both corners
# The setup margin covers the gap between the estimates here and sign-off's extraction. The hold margin
# covers the SRAMs' inputs, whose hold is about 1.0 ns at the slow corner and 0.4 ns at the fast one.
repair_design -cap_margin 10
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_stage 8_cts_tree

# Delay behind the root gates
# Sourced by the clock tree script between the first build and the rebuild of the always-running part.
# The rebuild balances every gate at the root against the deepest branch, and it does so with buffers
# ahead of the gate, which run in every cycle. Here the same delay goes behind each gate instead, as a
# chain of buffers on its output, so that it runs only while the gate is open. The rebuild then finds the
# gates nearly level and keeps the always-running part to a plain fan-out.

# Clock sinks of a gate's branch
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_slgcp} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {![regexp {^sg13g2_slgcp} $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Latency from a gate's clock pin to the middle of its branch's sink arrivals
# Gates are levelled by the middle of their spread rather than by their latest sink, so that an SRAM at the
# late end of one branch stays level with the registers of the next.
proc branch_latency {gate} {
    set start [get_property [get_pins $gate/CLK] arrival_max_rise]
    set earliest {}
    set latest {}
    foreach pin [branch_sinks [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq ""} { return 0.0 }
    expr {($earliest + $latest) / 2.0 - $start}
}

set padded_gates {}
foreach inst $root_gates {
    if {[regexp {^sg13g2_slgcp} [[$inst getMaster] getName]]} { lappend padded_gates [$inst getName] }
}
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set deepest 0.0
foreach gate $padded_gates {
    set latency($gate) [branch_latency $gate]
    set deepest [expr {max($deepest, $latency($gate))}]
}

# Chains
# A 2x buffer with its short wire adds about 0.13 ns at the slow corner. Each chain is sized to bring its
# gate's branch to the deepest one, to the nearest buffer, and then corrected a buffer at a time from the
# measured latency. Left more than about one buffer short, a gate gets a buffer of its own in the rebuild.
# The first buffer of a chain drives the gate's old loads from their centroid, and the others stand evenly
# on the way back to the gate, so that no wire of the chain is long.
set step 0.13
set pad_buffers {}
set pad_count 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach gate $padded_gates {
        set missing [expr {$deepest - $latency($gate)}]
        set inst [[ord::get_db_block] findInst $gate]
        if {$round > 0 && $missing < -$step / 2 && [llength $chain($gate)]} {
            set chain($gate) [lassign $chain($gate) nearest]
            remove_buffers [list $nearest]
            set pad_buffers [lsearch -all -inline -not -exact $pad_buffers $nearest]
            incr changed
            continue
        }
        set count [expr {$round == 0 ? int(round($missing / $step)) : ($missing > $step / 2 ? 1 : 0)}]
        if {$round == 0} { set chain($gate) {} }
        if {$count <= 0} continue
        lassign [$inst getLocation] gate_x gate_y
        set net [[$inst findITerm GCLK] getNet]
        set load_x 0.0
        set load_y 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
            incr loads
        }
        set load_x [expr {$loads ? $load_x / $loads : $gate_x}]
        set load_y [expr {$loads ? $load_y / $loads : $gate_y}]
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {$round == 0 ? double($index) / $count : 1.0}]
            set x [expr {($load_x + ($gate_x - $load_x) * $fraction) / 1000.0}]
            set y [expr {($load_y + ($gate_y - $load_y) * $fraction) / 1000.0}]
            set net [[$inst findITerm GCLK] getNet]
            set buffer [get_full_name [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
                -buffer_name clk_pad_$pad_count -net_name clk_pad_net_$pad_count -location [list $x $y]]]
            lappend pad_buffers $buffer
            set chain($gate) [linsert $chain($gate) 0 $buffer]
            incr pad_count
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    foreach gate $padded_gates { set latency($gate) [branch_latency $gate] }
}
unset_propagated_clock [get_clocks clk]

set spread [lmap gate $padded_gates { expr {$latency($gate) - $deepest} }]
puts [format "clock gate padding: %d buffers behind %d root gates, deepest branch middle %.3f ns, gates from %+.3f to %+.3f ns of it" \
    [llength $pad_buffers] [llength $padded_gates] $deepest [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

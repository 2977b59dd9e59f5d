# ECO on the routed database for what is left of timing, slew, capacitance and hold misses
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 11_fill
read_constraints_after_tree

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

proc extract_both_corners {name} {
    global platform results
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $results/$name.spef
    read_spef $results/$name.spef
}

# SRAM outputs
# Their Liberty limit on load is in the wrong unit, so every wired A_DOUT pin counts as a miss. Those pins
# are taken off the count.
set sram_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { incr sram_outputs }
    }
}

proc misses {} {
    list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
        [expr {[sta::max_capacitance_violation_count] - $::sram_outputs}] [sta::max_fanout_violation_count]
}

proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

extract_both_corners 12_eco_before
lassign [misses] setup hold slews loads fanouts
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout misses" \
    $setup $hold $slews $loads $fanouts]

# clk_cfg against clk
# The clock tree stage sets the clk_cfg delay chain on estimated wires, which put clk's tree up to 0.3 ns
# away from the routed one. On the extracted layout the chain loses or gains buffers until the two mean
# arrivals lie within half a buffer.
set chain [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match clk_cfg_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set excess [expr {[mean_arrival clk_cfg] - [mean_arrival clk]}]
set step 1.0
if {[llength $chain]} {
    set first [tcl::mathfunc::min {*}[lmap name $chain { get_property [get_pins $name/A] arrival_max_rise }]]
    set last [tcl::mathfunc::max {*}[lmap name $chain { get_property [get_pins $name/X] arrival_max_rise }]]
    set step [expr {($last - $first) / [llength $chain]}]
}
set surplus [expr {min([llength $chain], int(round($excess / $step)))}]
puts [format "eco: clk_cfg arrives %.3f ns after clk; its %d delay buffers (%.3f ns each) change by %d" \
    $excess [llength $chain] $step [expr {-$surplus}]]

# SRAM clock balance
# The tree balances each SRAM clock pin against the flops beside it on estimated wires, and the routed
# wires can move the pin past the specification's 0.1 ns. Where a pin arrives more than 0.06 ns after the
# mean of the flops within 60 um of its outline, the pin leaves its leaf buffer and joins the net above,
# provided it then stays within 0.06 ns. A leaf buffer left without loads is taken out, and one that also
# drives flops stays for them. A larger leaf buffer gains only a few tens of ps, because it loads the
# branch above, so it is the fallback: where skipping the buffer would make the pin too early, a buffer
# that drives the pin alone is sized up like an inverter. Where the tree ends in an inverter, which the
# pin can't skip alone, an inverter that drives the pin alone is sized up to the smallest size that brings
# the pin within 0.06 ns. Where no size does, and the inverter above it is an inverter too, the pin joins
# the net above both, which has the same polarity, provided it then comes closer to its flops.
set balance_limit 0.06
set reach 60000

proc sram_clock_offset {macro} {
    set box [$macro getBBox]
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] - $::reach || $x > [$box xMax] + $::reach} continue
        if {$y < [$box yMin] - $::reach || $y > [$box yMax] + $::reach} continue
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    set own [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    expr {$own - $total / $count}
}

set bypassed {}
set skipped {}
set resized {}
set leaf_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set leaf_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc size_up_leaf {macro buffer sizes offset} {
    set master [[$buffer getMaster] getName]
    set best $master
    set best_offset $offset
    foreach size [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end] {
        replace_cell [$buffer getName] $size
        set trial [sram_clock_offset $macro]
        if {abs($trial) < abs($best_offset)} {
            set best $size
            set best_offset $trial
        }
        if {abs($trial) <= $::balance_limit} break
    }
    replace_cell [$buffer getName] $best
    list $best $best_offset
}

foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set offset [sram_clock_offset $macro]
    if {$offset <= $balance_limit} continue
    set leaf [[[$macro findITerm A_CLK] getNet] getFirstOutput]
    set buffer [$leaf getInst]
    set input [$buffer findITerm A]
    set master [[$buffer getMaster] getName]
    set alone [expr {[llength [[$leaf getNet] getITerms]] == 2}]
    if {[lsearch -exact $leaf_inverters $master] >= 0 && $alone} {
        lassign [size_up_leaf $macro $buffer $leaf_inverters $offset] best best_offset
        puts [format "eco: %s clock %.3f ns late, %.3f ns with its leaf inverter %s as %s" [$macro getName] \
            $offset $best_offset [$buffer getName] $best]
        set driver [[$input getNet] getFirstOutput]
        if {abs($best_offset) > $balance_limit && $driver ne "NULL"
            && [lsearch -exact $leaf_inverters [[[$driver getInst] getMaster] getName]] >= 0} {
            replace_cell [$buffer getName] $master
            set upper [$driver getInst]
            set saved [expr {[get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
                             - [get_property [get_pins [$upper getName]/A] arrival_max_rise]}]
            set expected [expr {$offset - $saved}]
            if {abs($expected) < abs($best_offset)} {
                puts [format "eco: %s clock %.3f ns late, about %.3f ns above inverters %s and %s" [$macro getName] \
                    $offset $expected [$upper getName] [$buffer getName]]
                lappend skipped $macro $buffer $upper
                continue
            }
            puts [format "eco: %s clock %.3f ns late, about %.3f ns above inverters %s and %s, left" \
                [$macro getName] $offset $expected [$upper getName] [$buffer getName]]
            replace_cell [$buffer getName] $best
        }
        if {$best ne $master} { lappend resized $buffer }
        continue
    }
    if {$master ni $leaf_buffers || $input eq "NULL"} {
        puts [format "eco: %s clock %.3f ns late, its leaf driver is no buffer" [$macro getName] $offset]
        continue
    }
    set saved [expr {[get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
                     - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set expected [expr {$offset - $saved}]
    if {abs($expected) > $balance_limit && $alone} {
        lassign [size_up_leaf $macro $buffer $leaf_buffers $offset] best best_offset
        puts [format "eco: %s clock %.3f ns late, %.3f ns without its leaf buffer, %.3f ns with %s as %s" \
            [$macro getName] $offset $expected $best_offset [$buffer getName] $best]
        if {$best ne $master} { lappend resized $buffer }

        # The tree pads such a pin with a chain of single buffers, and a weak one above the leaf sets most of
        # its delay through the slow edge it hands on. They are sized up one at a time from the leaf upwards,
        # as long as each drives only the one below it.
        set below $buffer
        while {$best_offset > $balance_limit} {
            set parent [[[$below findITerm A] getNet] getFirstOutput]
            if {$parent eq "NULL"} break
            set upper [$parent getInst]
            set upper_master [[$upper getMaster] getName]
            if {$upper_master ni $leaf_buffers || [llength [[$parent getNet] getITerms]] != 2} break
            lassign [size_up_leaf $macro $upper $leaf_buffers $best_offset] upper_best best_offset
            puts [format "eco: %s clock %.3f ns late with %s as %s" [$macro getName] $best_offset \
                [$upper getName] $upper_best]
            if {$upper_best ne $upper_master} { lappend resized $upper }
            set below $upper
        }
        continue
    }
    if {abs($expected) > $balance_limit} {
        puts [format "eco: %s clock %.3f ns late, %.3f ns without its leaf buffer, left" [$macro getName] $offset $expected]
        continue
    }
    puts [format "eco: %s clock %.3f ns late, about %.3f ns without leaf buffer %s" [$macro getName] $offset \
        $expected [$buffer getName]]
    lappend bypassed $macro $buffer
}

# Trigger
# Sign-off's extraction at the slow corner read up to 0.3 ns worse than this one on weakly driven long
# nets, so setup slack under that counts as a miss.
set setup_margin 0.3
if {$setup >= $setup_margin && $hold >= 0 && !$slews && !$loads && !$fanouts && !$surplus && ![llength $bypassed]
    && ![llength $skipped] && ![llength $resized]} {
    puts "eco: nothing to repair, the routed database is copied"
} else {
    remove_fillers
    global_route -start_incremental
    foreach inverter $resized {
        foreach iterm [$inverter getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach {macro buffer} $bypassed {
        set above [[$buffer findITerm A] getNet]
        set leaf [[$buffer findITerm X] getNet]
        if {[$above getWire] ne "NULL"} { odb::dbWire_destroy [$above getWire] }
        if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
        [$macro findITerm A_CLK] disconnect
        [$macro findITerm A_CLK] connect $above
        if {[llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
    }
    foreach {macro inverter upper} $skipped {
        set above [[$upper findITerm A] getNet]
        set leaf [[$inverter findITerm Y] getNet]
        if {[$above getWire] ne "NULL"} { odb::dbWire_destroy [$above getWire] }
        if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
        [$macro findITerm A_CLK] disconnect
        [$macro findITerm A_CLK] connect $above
        if {[llength [$leaf getITerms]] == 1} {
            set middle [[$inverter findITerm A] getNet]
            if {[$middle getWire] ne "NULL"} { odb::dbWire_destroy [$middle getWire] }
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $leaf
        }
    }
    if {$surplus > 0} { remove_buffers {*}[lrange $chain 0 [expr {$surplus - 1}]] }
    for {set added 0} {$added < -$surplus} {incr added} {
        insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk_cfg]]] -buffer_cell sg13g2_buf_2 \
            -buffer_name clk_cfg_delay_eco_$added -net_name clk_cfg_delay_eco_$added
    }
    repair_design -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/12_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    extract_both_corners 12_eco_after
    lassign [misses] setup hold slews loads fanouts
    puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout misses" \
        $setup $hold $slews $loads $fanouts]
}

# Names
# A net that shares its name with an instance (the scan enable tree's) stops netlist readers that keep one
# name space for both, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "eco: $renamed nets renamed away from instance names"

report_design_area
report_tns
source [file join [file dirname [info script]] path_table.tcl]
write_path_table $results/12_eco_paths.tsv 10
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $results/12_eco_paths.rpt

write_stage 12_eco
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

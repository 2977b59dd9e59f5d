# Scan stitching by location, lockup latch and scan_en tree, after global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage 5_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file dirname [info script]]

# Spare cells stay out of the chains and keep their ties
proc is_spare {inst} { string match spare_g* [$inst getName] }
proc is_scan_flop {inst} { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_spare $inst]} }
proc is_repeater {inst} { expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![is_spare $inst]} }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock of a flop, traced back through clock gates and repeaters to a port
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# What drives a pin, through repeaters: a flop, a tie cell, a port or logic
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list none {}] }
        set cell [$driver getInst]
        if {[is_scan_flop $cell]} { return [list flop $cell] }
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { return [list tie {}] }
        if {![is_repeater $cell]} { return [list logic {}] }
        set net [[$cell findITerm A] getNet]
    }
    return [list none {}]
}

# Flop table
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
set domain [dict create]
foreach inst $flops { dict set domain $inst [clock_of $inst] }

# Synchronizer first stages
# A first stage takes its data from a flop of the other clock or from a constant under an asynchronous
# reset, and feeds a second stage of its own clock.
set table [open $results/scan_flops.tsv w]
puts $table "name\tx\ty\tdomain\tfirst_stage\tsecond\treset"
foreach inst $flops {
    lassign [source_of [$inst findITerm D]] kind from
    set first 0
    if {$kind eq "flop" && [dict get $domain $from] ne [dict get $domain $inst]} { set first 1 }
    if {$kind eq "tie" && [lindex [source_of [$inst findITerm RESET_B]] 0] eq "port"} { set first 1 }
    set second -
    if {$first} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set cell [$load getInst]
            if {[is_scan_flop $cell] && [[$load getMTerm] getName] eq "D"} { set second [$cell getName] }
        }
    }
    set reset [expr {[lindex [source_of [$inst findITerm RESET_B]] 0] ne "tie"}]
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]\t[dict get $domain $inst]\t$first\t$second\t$reset"
}
close $table

# Scan-enable pins, wherever the placer's repair left them
set table [open $results/scan_enable_sinks.tsv w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $inst] && $master ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\tSCE\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}
close $table

set die [$block getDieArea]
exec python3 $flow_dir/scan_chains.py --flops $results/scan_flops.tsv --sinks $results/scan_enable_sinks.tsv \
    --box [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] \
          [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}] \
    --tcl $results/scan_chains.tcl >@ stdout

proc place_near {inst x y} {
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

# One chain: scan_in, the clk_cfg lead behind its lockup latch if any, the rest, then scan_out
proc stitch_chain {index lead names} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$lead > 0 && $position == $lead} {
            set last [$block findInst [lindex $names [expr {$lead - 1}]]]
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$index"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
            lassign [$last getLocation] x y
            place_near $latch [expr {$x / 1000.0}] [expr {$y / 1000.0}]
            place_near $tie [expr {$x / 1000.0}] [expr {$y / 1000.0}]
            set high [new_net "scan_lockup_high_$index"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [new_net "scan_lockup_q_$index"]
            [$latch findITerm Q] connect $previous
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr position
    }

    # The scan_out buffer of synthesis now repeats the last flop
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [[net_driver $port_net] getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    lassign [[$block findInst [lindex $names end]] getLocation] x y
    place_near $buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc add_enable_buffer {name cell x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    place_near $inst $x $y
    [$inst findITerm X] connect [new_net $name]
}

proc drive_enable_loads {driver loads} {
    set block [ord::get_db_block]
    set net [$block findNet $driver]
    foreach load $loads {
        lassign $load name pin
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

source $results/scan_chains.tcl

# Repeaters that the new tree left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set output [[$inst getMaster] findMTerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        set net [[$inst findITerm [$output getName]] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
global_connect

# Timing repair would take the tree apart, since scan_en is held constant in func
foreach inst [$block getInsts] {
    if {![string match scan_enable_buffer_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}

estimate_parasitics -placement
report_worst_slack -max
write_stage 6_stitch

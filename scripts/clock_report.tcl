# Clock insertion delay, skew and SRAM balance at one corner, from a DEF
#   CLOCK_DEF      placed or routed DEF
#   CLOCK_CORNER   slow or fast
#   CLOCK_ROUTED   1 to extract the routed wires, else wires are estimated from the placement
#   CLOCK_LIMITS   optional "insertion skew balance" in ns, default "2.7 0.6 0.1"
#   CLOCK_SINKS    optional instances whose clock pin is shown with its leaf net and driver
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set limits [expr {[info exists ::env(CLOCK_LIMITS)] ? $::env(CLOCK_LIMITS) : "2.7 0.6 0.1"}]
lassign $limits max_insertion max_skew max_balance

# Libraries of the one corner
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/$cells.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_$macros.lib }
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_ROUTED)] && $::env(CLOCK_ROUTED)} {
    # The timer sees the extracted wires only once they pass through a SPEF file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef [file rootname $::env(CLOCK_DEF)]_clock_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}

# Sinks by clock
# Every clock pin of a flop, latch or SRAM is a sink. The latency is the late arrival of the clock's
# rising edge, derates included, so skew here is the spread of late arrivals.
set latency [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    foreach clock [get_property $pin clocks] {
        dict set latency [get_name $clock] [get_full_name $pin] $arrival
    }
}

# SRAM neighbours
# A macro's neighbours are the flops whose origin lies within 60 um of its outline: the capture and
# input registers stand in the channel next to it.
set block [ord::get_db_block]
set reach 60000
proc near_registers {macro} {
    global block reach
    set box [$macro getBBox]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} continue
        if {$y < [$box yMin] - $reach || $y > [$box yMax] + $reach} continue
        lappend names [string map {\\ ""} "[$inst getName]/CLK"]
    }
    return $names
}

set failures 0
puts [format "%-8s %-6s %7s %10s %10s %8s" clock corner sinks first_ns last_ns skew_ns]
dict for {clock pins} $latency {
    set times [dict values $pins]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set skew [expr {$last - $first}]
    puts [format "%-8s %-6s %7d %10.3f %10.3f %8.3f" $clock $corner [llength $times] $first $last $skew]
    if {$last > $max_insertion} {
        puts "FAIL $clock: insertion delay [format %.3f $last] ns over $max_insertion ns"
        incr failures
    }
    if {$skew > $max_skew} {
        puts "FAIL $clock: skew [format %.3f $skew] ns over $max_skew ns"
        incr failures
    }
}

puts [format "%-44s %8s %10s %10s %9s" macro clock_ns neighbours mean_ns offset_ns]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin "[$inst getName]/A_CLK"
    set own [get_property [get_pins $pin] arrival_max_rise]
    set times {}
    foreach name [near_registers $inst] {
        dict for {clock pins} $latency {
            if {[dict exists $pins $name]} { lappend times [dict get $pins $name] }
        }
    }
    if {![llength $times]} {
        puts "FAIL $pin: no registers within [expr {$reach / 1000}] um"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$own - $mean}]
    puts [format "%-44s %8.3f %10d %10.3f %9.3f" [string map {\\ ""} [$inst getName]] $own [llength $times] $mean $offset]
    if {abs($offset) > $max_balance} {
        puts "FAIL $pin: [format %.3f $offset] ns from its registers, over $max_balance ns"
        incr failures
    }
}

# Named sinks
# A sink stands on a leaf of its clock when the net on its clock pin comes from a buffer of the tree and
# carries only clock pins.
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
    puts [format "%-28s %-8s %9s  %-34s %s" sink clock clock_ns leaf_net driver]
    foreach name $::env(CLOCK_SINKS) {
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            puts "FAIL $name: no clock pin on a net"
            incr failures
            continue
        }
        set pin [get_pins $name/CLK]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set driver {}
        set others 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver "[[$load getInst] getName] ([[[$load getInst] getMaster] getName])"
            } elseif {![string match CLK* [[$load getMTerm] getName]] && [[$load getMTerm] getName] ne "A_CLK"} {
                incr others
            }
        }
        if {![llength $clocks] || ![regexp {sg13g2_(buf|inv)_} $driver] || $others} {
            puts "FAIL $name: not on a leaf of a clock (clocks '$clocks', driver '$driver', $others other loads)"
            incr failures
            continue
        }
        puts [format "%-28s %-8s %9.3f  %-34s %s" $name [join $clocks ,] [get_property $pin arrival_max_rise] \
                  [$net getName] $driver]
    }
}

if {$failures} {
    puts "clock report: $failures limit(s) broken at $corner (insertion $max_insertion, skew $max_skew, balance $max_balance ns)"
    exit 1
}
puts "clock report: within limits at $corner (insertion $max_insertion, skew $max_skew, balance $max_balance ns)"

# Slow and fast corners for the stages behind the clock tree
source [file join [file dirname [info script]] settings.tcl]

# Options of the layout tool beside the plain commands, kept with the tool's settings
array set tool_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} { source $::env(LAYOUT_TOOL_OPTIONS) }
proc tool_options {step} {
    expr {[info exists ::tool_options($step)] ? $::tool_options($step) : {}}
}

set corner_suffix {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_stage {name {sdc ""}} {
    global platform macro_masters results corner_suffix
    define_corners slow fast
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
    dict for {corner names} $corner_suffix {
        lassign $names cells macros
        read_liberty -corner $corner $platform/lib/$cells.lib
        foreach master $macro_masters { read_liberty -corner $corner $platform/lib/${master}_$macros.lib }
    }
    read_db $results/$name.odb
    read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
    source $platform/setRC.tcl
}

# The constraints are read again once the tree stands, so that the port budgets count from the mean clock
# arrival and every clock is propagated. Repairs hold slews to 0.8 ns, well under the library's 2.5 ns,
# because on slower edges into long wires sign-off's timer read up to 0.4 ns more than the one here.
proc read_constraints_after_tree {{sdc ""}} {
    set ::clock_tree_built 1
    read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
    set_propagated_clock [all_clocks]
    set_max_transition 0.8 [current_design]
}

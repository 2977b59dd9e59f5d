# Worst slacks of one mode at one corner, timed as sign-off times them
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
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
read_db $::env(TIMING_DB)

# One corner a session, since with two loaded the port budgets' reference pin is chosen over both.
# The parasitics come first, so that the budgets count from the extracted clock arrivals, and are read
# again after the constraints, because set_load does not reach the nets that the budgets had the timer
# reduce.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

proc worst {side args} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
    expr {$path eq "" ? "-" : [format %.6f [get_property $path slack]]}
}

set table [open $::env(TIMING_OUT) w]
puts $table "$mode\t$corner\t-\t[worst max]\t[worst min]"

# Register inputs that the change connected
if {[info exists ::env(TIMING_PINS)] && [file exists $::env(TIMING_PINS)]} {
    set data_pins [dict create]
    foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
    set source [open $::env(TIMING_PINS)]
    foreach name [split [string trim [read $source]] \n] {
        set name [string map {\\ ""} $name]
        if {![dict exists $data_pins $name]} continue
        puts $table "$mode\t$corner\t$name\t[worst max -to [get_pins $name]]\t[worst min -to [get_pins $name]]"
    }
    close $source
}
close $table

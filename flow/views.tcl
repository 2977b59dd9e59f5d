# Hand-off views of the routed block, one session for each corner and each mode
source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set name [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "grake"}]
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cells macros

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/$cells.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_$macros.lib }
read_db $results/final.odb

# Parasitics
# The typical session extracts once and writes the hand-off SPEF. The other sessions read it back, so every
# view rests on the same extraction.
set spef $views/$name.spef
if {$corner eq "typ" && $mode eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
}

# Constraints of one mode
# A mode's SDC is written as the block reads it, with its drivers and loads, but with the driving cell named
# without a library, so that the top can read it at any corner.
if {$mode ne ""} {
    set ::clock_tree_built 1
    read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_sdc $views/${name}_$mode.sdc.raw
    set raw [open $views/${name}_$mode.sdc.raw]
    set out [open $views/${name}_$mode.sdc w]
    foreach line [split [read $raw] "\n"] {
        if {[string match "set_driving_cell*" $line]} {
            regsub {\s-library\s+\S+} $line "" line
        }
        puts $out $line
    }
    close $raw
    close $out
    file delete $views/${name}_$mode.sdc.raw
    exit
}

# Timing model
# The model's constraints leave out every set_driving_cell line. A driving cell is counted into every arc of
# the model, the clock port's too, and the top adds its own driver on top of that.
set source_sdc [open $::env(SDC_FILE)]
set model_sdc [open $views/${name}_model_$corner.sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $model_sdc $line
}
close $source_sdc
close $model_sdc
set ::clock_tree_built 1
read_sdc $views/${name}_model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the top routes over it only on
# TopMetal2.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

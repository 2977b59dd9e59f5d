# Hand-off views of the routed block at one corner: LEF abstract, Liberty timing model, SPEF and SDC.
# Each corner runs in a session of its own, because with several corners loaded the fast model took the
# slow corner's clock-to-output.
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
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

# Constraints without drivers
# The top drives the ports, so the model leaves the driving cell out; it would be counted into every arc.
set source_sdc [open $::env(SDC_FILE)]
set model_sdc_path $views/grake_model.sdc
set model_sdc [open $model_sdc_path w]
foreach line [split [read $source_sdc] "\n"] {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $model_sdc $line
}
close $source_sdc
close $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc_path
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $views/extracted_$corner.spef
write_spef $spef
read_spef $spef
if {$corner eq "typ"} {
    file rename -force $spef $views/grake.spef
    write_abstract_lef $views/grake.lef
    write_sdc $views/grake.sdc
} else {
    file delete $spef
}

write_timing_model -library_name grake_$corner $views/grake_$corner.lib

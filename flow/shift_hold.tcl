# Hold in shift, in a session of its own
source [file join [file dirname [info script]] corners.tcl]

# func's false paths between the two clocks would stay in a session that read it, and hide the holds
# across them that shift times.
set shift_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
read_corner_stage 8_cts_tree $shift_sdc
read_constraints_after_tree $shift_sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Back in func
read_constraints_after_tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] path_table.tcl]
write_path_table $results/8_cts_paths.tsv 10

write_stage 8_cts

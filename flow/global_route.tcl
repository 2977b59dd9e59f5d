# Global route, timing on the routes and antenna repair
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 8_cts
read_constraints_after_tree

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Capacity
# Crowding Metal2 slows the detailed router most, so it keeps two thirds of its tracks free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_iterations 100 -congestion_report_file $results/9_groute_congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -cap_margin 10
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $results/9_groute_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] path_table.tcl]
write_path_table $results/9_groute_paths.tsv 10
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $results/9_groute_paths.rpt

write_guides $results/9_groute.guide
write_stage 9_groute

# Repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]
read_stage 6_stitch

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_design

# Setup repair, ideal clocks
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
source [file join [file dirname [info script]] path_table.tcl]
write_path_table $results/7_dplace_paths.tsv 10
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $results/7_dplace_paths.rpt

write_stage 7_dplace
write_verilog $results/7_dplace.v

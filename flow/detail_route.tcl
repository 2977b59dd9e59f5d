# Detailed route
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 9_groute
read_constraints_after_tree

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
detailed_route -output_drc $results/10_droute_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/10_droute_antennas.rpt

write_stage 10_droute

# Global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage 4_scan

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

unset_dont_touch [get_nets scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 5_gplace

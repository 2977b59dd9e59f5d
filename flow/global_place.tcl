# Global placement
source [file join [file dirname [info script]] settings.tcl]
read_stage 4_scan

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
# RLS control beside its lanes
# The state, counters, lane enables and second-level gates on the engine's control clock share one subtree
# with the matrix SRAM's clock pin and request registers. Placed freely, the cycle counter and the vector
# handshake went next to the register file and the estimator, and the subtree spanned the block's height.
# A small region east of the SRAM, where the lanes begin, holds them; the request registers stay free to
# sit by the SRAM's pins. The placer keeps other cells out of a region, so it is sized for its members.
set block [ord::get_db_block]
set matrix {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} { set matrix $inst }
}
set matrix_box [$matrix getBBox]
set prefix [expr {[info exists ::env(DESIGN_PREFIX)] ? $::env(DESIGN_PREFIX) : ""}]
set control_net [[[$block findInst ${prefix}u_rls.u_control_gate.u_cell] findITerm GCLK] getNet]
set control_cells {}
foreach iterm [$control_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $matrix && [$iterm isInputSignal] && ![string match ${prefix}u_rls.u_matrix.* [$inst getName]]} {
        lappend control_cells $inst
    }
}
set region_x [expr {[$matrix_box xMax] + 200000}]
set region_y [expr {[$matrix_box yMax] + 300000}]
set region [odb::dbRegion_create $block rls_control]
odb::dbBox_create $region $region_x $region_y [expr {$region_x + 120000}] [expr {$region_y + 120000}]
set group [odb::dbGroup_create $region rls_control]
foreach inst $control_cells { $group addInst $inst }
puts "RLS control region: [llength $control_cells] cells"

# Spare cells, fixed before the placer runs
source [file join [file dirname [info script]] spares.tcl]
insert_spares

set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

unset_dont_touch [get_nets scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 5_gplace

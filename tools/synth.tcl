# Synthesis of grake or grake4 (DESIGN_TOP), run as gatesyn tools/synth.tcl with the settings of tools/tools.mk

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set file_list $::env(RTL_FILE_LIST)
set repo_root [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(NUM_THREADS)

# Libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library [list $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                        $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
flow_source $platform/setRC.tcl

# Cells to avoid
# The kit bars its clock gates, sighold and the double-drive reset flop. The scan clock gate is freed again,
# since it is the one gate that synthesis may insert. Scan flops and delay cells are left to layout.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
unset_dont_use sg13g2_slgcp_1

# Sources
set list_dir [file dirname [file normalize $file_list]]
set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        foreach part [split [string trimright $folder +] +] { lappend includes $part }
        continue
    }
    lappend sources $line
}
close $channel
set resolved {}
foreach source $sources {
    foreach base [list $list_dir $repo_root] {
        if {[file exists [file join $base $source]]} { set source [file join $base $source]; break }
    }
    lappend resolved $source
}
set options {}
foreach folder $includes {
    foreach base [list $list_dir $repo_root] {
        if {[file isdirectory [file join $base $folder]]} { lappend options -include [file join $base $folder]; break }
    }
}
read_rtl -top $::env(DESIGN_TOP) {*}$options $resolved

# Registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Synthesis gates only enables of eight bits or more. Smaller sets cost more in gate area and tree depth
# than they add to the gated share of the flops.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/synth_stages

report_results > $results/synth_results.rpt
report_design_area > $results/synth_area.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_netlist $results/1_synth.v

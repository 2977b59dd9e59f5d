# Settings shared by the layout stages
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

proc read_design_libraries {} {
    global platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters { read_liberty $platform/lib/${master}_slow_1p08V_125C.lib }
}

proc read_stage {name} {
    global results
    read_design_libraries
    read_db $results/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

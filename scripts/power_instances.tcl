# Power of every instance in each bench run, at the typical corner, for the split by group
set platform $::env(PLATFORM_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Libraries and design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

# Fill and decap cells draw only leakage
set instances {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
        lappend instances $instance
    }
}

# One file a run: name, cell, internal, switching, leakage and total power in W
foreach run $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$run.pins.saif
    set channel [open $::env(POWER_DIR)/$run.instances.tsv w]
    foreach instance $instances {
        set figures [sta::instance_power $instance [sta::cmd_scene]]
        puts $channel "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $figures \t]"
    }
    close $channel
    puts "power_instances: $run, [llength $instances] instances"
}

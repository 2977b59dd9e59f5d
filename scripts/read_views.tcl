# The hand-off views read as the modem top reads them: the abstract and timing models as one cell, or the
# netlist with its parasitics
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }

if {$::env(VIEW_READ) eq "cell"} {
    read_lef $views/grake.lef
    set master [[ord::get_db] findMaster grake]
    if {$master eq "NULL"} {
        puts "read: no master grake in $views/grake.lef"
        exit 1
    }
    set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    puts [format "read: LEF grake %.2f x %.2f um, %d pins, obstructions on %s" [expr {[$master getWidth] / 1000.0}] \
        [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]] [join $layers " "]]
    foreach corner {slow typ fast} {
        read_liberty $views/grake_$corner.lib
        set pins [get_lib_pins grake_$corner/grake/*]
        puts "read: Liberty grake_$corner, cell grake with [llength $pins] pins"
    }
    exit 0
}

# Netlist and parasitics
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_verilog $views/grake.v
link_design grake
read_spef $views/grake.spef
puts "read: netlist grake, [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
report_parasitic_annotation -report_unannotated

# The hand-off views read as the modem top reads them: the abstract and timing models as one cell, or the
# netlist with its parasitics
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set name [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "grake"}]
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }

if {$::env(VIEW_READ) eq "cell"} {
    read_lef $views/$name.lef
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts "read: no master $name in $views/$name.lef"
        exit 1
    }
    set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    puts [format "read: LEF $name %.2f x %.2f um, %d pins, obstructions on %s" [expr {[$master getWidth] / 1000.0}] \
        [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]] [join $layers " "]]
    foreach corner {slow typ fast} {
        read_liberty $views/${name}_$corner.lib
        set pins [get_lib_pins ${name}_$corner/$name/*]
        puts "read: Liberty ${name}_$corner, cell $name with [llength $pins] pins"
    }
    exit 0
}

# Netlist and parasitics
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_verilog $views/$name.v
link_design $name
read_spef $views/$name.spef
puts "read: netlist $name, [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
report_parasitic_annotation -report_unannotated

# Scan: swap every flop for its scan twin and hold the scan enable on scan_en
source [file join [file dirname [info script]] settings.tcl]
read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]

# Swap flops
# A new instance is made for each flop, because the twin has two pins more than the flop and odb swaps only
# masters with the same pins. Names stay, so that registers still pair with the RTL.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Clock gates
# Gates that synthesis inserted have their test enable tied low. They take scan_en too, so that every gate
# is open during shift.
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}
puts "scan: $retied clock gates joined to scan_en"

global_connect
write_stage 4_scan

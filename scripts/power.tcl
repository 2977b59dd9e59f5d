# Standard-cell power of the bench runs at the typical corner, from pin activity of each run
set platform $::env(PLATFORM_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set runs $::env(POWER_RUNS)
set full_run [lindex $runs 0]

# Libraries and design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FILE)

# Wires: extracted if a SPEF is given, else estimated from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set wires "SPEF $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate, no SPEF"
}
puts "power: $::env(POWER_DEF), wires from $wires"

# Power of each run
# Every pin gets its activity from the run's SAIF, so nothing is left over from the run before.
# The SRAMs are left out by taking the Macro group off the total. The spare cells stay in the standard-cell
# power and the ratios, and their own sum is given beside it.
set failures 0
set summary [open $::env(POWER_DIR)/summary.tsv w]
puts $summary "run\tcells_mw\ttotal_mw\tsrams_mw\tannotated_pct\tspares_mw\tspares_internal_mw\tspares_switching_mw\tspares_leakage_mw"
foreach run $runs {
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$run.pins.saif

    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
    if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} { set unannotated 0 }
    set share [expr {100.0 * $annotated / max($annotated + $unannotated, 1)}]

    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set cells [expr {$total - $macro}]
    set power($run) $cells

    # Instance power, for the split by unit and kind
    # Spares that an ECO has taken into use count with the design
    set used_spares [expr {[info exists ::env(POWER_USED_SPARES)] ? $::env(POWER_USED_SPARES) : {}}]
    set spare_count 0
    set spare_power {0.0 0.0 0.0 0.0}
    set instances [open $::env(POWER_DIR)/$run.instances.tsv w]
    foreach inst [get_cells *] {
        set figures [sta::instance_power $inst [sta::cmd_scene]]
        lassign $figures internal switching leakage inst_total
        set name [get_full_name $inst]
        if {[regexp {^spare_g\d+_[a-z0-9_]+$} $name] && $name ni $used_spares} {
            incr spare_count
            foreach index {0 1 2 3} {
                lset spare_power $index [expr {[lindex $spare_power $index] + [lindex $figures $index]}]
            }
        }
        if {$inst_total == 0.0} continue
        puts $instances [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name [get_property $inst ref_name] \
                             [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
                             [expr {$inst_total * 1e3}]]
    }
    close $instances
    lassign $spare_power spare_internal spare_switching spare_leakage spares
    set spares_of($run) $spares

    puts [format "power: %s standard cells %.3f mW with the spare cells (total %.3f mW, SRAMs %.3f mW), %.1f%% of pins annotated" \
              $run [expr {$cells * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}] $share]
    puts [format "power: %s spare cells %.3f uW of it, %d cells (internal %.3f uW, switching %.3f uW, leakage %.3f uW)" \
              $run [expr {$spares * 1e6}] $spare_count [expr {$spare_internal * 1e6}] [expr {$spare_switching * 1e6}] \
              [expr {$spare_leakage * 1e6}]]
    puts $summary [format "%s\t%.6f\t%.6f\t%.6f\t%.2f\t%.6f\t%.6f\t%.6f\t%.6f" $run [expr {$cells * 1e3}] \
                       [expr {$total * 1e3}] [expr {$macro * 1e3}] $share [expr {$spares * 1e3}] \
                       [expr {$spare_internal * 1e3}] [expr {$spare_switching * 1e3}] [expr {$spare_leakage * 1e3}]]

    # A spare with tied inputs draws leakage alone. Internal or switching power above 1 pW means that one
    # toggles, through a broken tie or pins without activity.
    if {$spare_internal + $spare_switching > 1e-12} {
        puts "power: FAIL $run: spare cells draw internal or switching power"
        incr failures
    }
    if {$share < $::env(POWER_MIN_ANNOTATED)} {
        puts "power: FAIL $run: only $share% of pins have activity"
        incr failures
    }
}

close $summary

# Ratios to full load, spare cells included
foreach {run limit} $::env(POWER_LIMITS) {
    set ratio [expr {100.0 * $power($run) / $power($full_run)}]
    set without [expr {100.0 * ($power($run) - $spares_of($run)) / ($power($full_run) - $spares_of($full_run))}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    puts [format "power: %s %s/%s %.1f%% with the spare cells (%.1f%% without), limit %g%%" \
              $verdict $run $full_run $ratio $without $limit]
    if {$verdict eq "FAIL"} { incr failures }
}

if {$failures} {
    puts "power: $failures failures"
    exit 1
}

# Parasitics of a routed DEF at the slow and fast corners, extracted as sign-off extracts them
source [file join [file dirname [info script]] settings.tcl]

# The layout is read from the DEF with the kit's LEFs, so the cut layers keep the LEF's resistances
# (20 ohm a Via1 cut). A database of the flow holds the tenth of that which setRC.tcl sets for estimates.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(PARASITICS_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set prefix $::env(PARASITICS_PREFIX)
write_spef $prefix.spef

# Corners
# The rules hold one nominal model. Sign-off takes the capacitance of its slow corner at 1.12 times that
# and of its fast corner at 0.88 times, so each corner's file states that factor as its capacitance unit.
foreach {corner factor} {slow 1.12 fast 0.88} {
    set nominal [open $prefix.spef]
    set scaled [open ${prefix}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $scaled "*C_UNIT $factor PF"
            break
        }
        puts $scaled $line
    }
    if {[eof $nominal]} { error "eco_parasitics: no capacitance unit of 1 PF in $prefix.spef" }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
}
file delete $prefix.spef

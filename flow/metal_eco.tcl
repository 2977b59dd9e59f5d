# Metal-only ECO on the routed database: spares and existing pins reconnected from a change list
source [file join [file dirname [info script]] corners.tcl]
set started [clock milliseconds]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_corner_stage final
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set block [ord::get_db_block]

# Change lists
# ECO_CHANGES names one list or more, read as one (the function's and the scan stitch's). One statement a
# line, in any order: spare INST ROLE, net NAME or connect INST PIN NET; or a gate as
# cell NAME KIND PIN=NET ..., made on the spare whose role is NAME, and move INST/PIN NET. A cell's NET is a
# net of the base, one that a cell of the list drives, 0 or 1 for its group's ties, or INST/PIN for the net
# on that pin before any change. Names are written as the DEF gives them, and brackets may also be left
# unescaped.
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    return $inst
}

set spares [dict create]
set gate_spares [dict create]
set new_nets {}
set connects {}
set statements {}
set gates {}
set moves {}
set faults {}
set changes_files $::env(ECO_CHANGES)
set lines {}
foreach changes_file $changes_files {
    set source [open $changes_file]
    set line_number 0
    foreach line [split [read $source] "\n"] {
        incr line_number
        lappend lines "$changes_file:$line_number" $line
    }
    close $source
}
foreach {where line} $lines {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        spare {
            if {[llength $words] < 3} { lappend faults "$where: spare needs an instance and a role"; continue }
            set inst [find_inst [lindex $words 1]]
            if {$inst eq "NULL"} { lappend faults "$where: no instance [lindex $words 1]"; continue }
            set name [$inst getName]
            if {![regexp {^spare_g\d+_} $name]} { lappend faults "$where: $name is not a spare"; continue }
            if {[dict exists $spares $name]} { lappend faults "$where: spare $name declared twice"; continue }
            dict set spares $name [join [lrange $words 2 end]]
        }
        net {
            if {[llength $words] != 2} { lappend faults "$where: net needs one name"; continue }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                lappend faults "$where: net $name exists already"
                continue
            }
            # Such a net would be renamed by the main flow's ECO stage, since some netlist readers keep
            # one name space for nets and instances.
            if {[$block findInst $name] ne "NULL"} {
                lappend faults "$where: net $name has an instance's name"
                continue
            }
            lappend new_nets $name
        }
        connect {
            if {[llength $words] != 4} { lappend faults "$where: connect needs an instance, a pin and a net"; continue }
            lappend statements $where {*}[lrange $words 1 end]
        }
        cell {
            if {[llength $words] < 4} { lappend faults "$where: cell needs a name, a kind and its pins"; continue }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([A-Za-z_0-9]+)=(\S+)$} $word -> pin net]} {
                    lappend faults "$where: $word is not PIN=NET"
                    continue
                }
                lappend pins $pin $net
            }
            lappend gates $where [lindex $words 1] [lindex $words 2] $pins
        }
        move {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
                lappend faults "$where: move needs INST/PIN and a net"
                continue
            }
            lappend moves $where $inst_name $pin [lindex $words 2]
        }
        default { lappend faults "$where: not understood: [string trim $line]" }
    }
}

# Gates and moves, as connections on their spares
# Every net is resolved on the base, before any pin moves.
set made {}
foreach {where name kind pins} $gates {
    set found [dict keys [dict filter $spares value $name]]
    if {[llength $found] != 1} {
        lappend faults "$where: [llength $found] spares declared for cell $name, not one"
        continue
    }
    set spare [lindex $found 0]
    if {![regexp {^spare_g(\d+)_(\w+)$} $spare -> group spare_kind] || $spare_kind ne $kind} {
        lappend faults "$where: $spare is not a spare $kind"
        continue
    }
    dict set gate_spares $name $spare
    foreach mterm [[[find_inst $spare] getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [dict exists $pins [$mterm getName]]} {
            lappend made [dict get $pins [$mterm getName]]
        }
    }
}

proc resolve_net {where spare net} {
    global made faults
    if {$net in {0 1}} {
        if {![regexp {^(spare_g\d+)_} $spare -> prefix]} {
            lappend faults "$where: a tie ($net) is a spare's own, not for $spare"
            return ""
        }
        return [expr {$net ? "${prefix}_hi" : "${prefix}_lo_0"}]
    }
    if {$net in $made} { return $net }
    if {[regexp {^(.+)/([^/]+)$} $net -> inst_name pin]} {
        set inst [find_inst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            lappend faults "$where: no pin $net"
            return ""
        }
        set found [[$inst findITerm $pin] getNet]
        if {$found eq "NULL"} {
            lappend faults "$where: $net is on no net"
            return ""
        }
        return [$found getName]
    }
    set found [find_net $net]
    if {$found eq "NULL"} {
        lappend faults "$where: no net $net"
        return ""
    }
    return [$found getName]
}

foreach {where name kind pins} $gates {
    if {![dict exists $gate_spares $name]} continue
    set spare [dict get $gate_spares $name]
    set inst [find_inst $spare]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {![dict exists $pins $pin]} {
            lappend faults "$where: cell $name leaves $pin of its $kind unnamed"
            continue
        }
        set net [dict get $pins $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[find_net $net] ne "NULL" || $net in $new_nets} {
                lappend faults "$where: $name drives $net, which exists already"
                continue
            }
            lappend new_nets $net
            lappend statements $where $spare $pin $net
            continue
        }
        set net [resolve_net $where $spare $net]
        if {$net eq ""} continue
        set current [[$inst findITerm $pin] getNet]
        if {$current ne "NULL" && [$current getName] eq $net} continue
        lappend statements $where $spare $pin $net
    }
}
foreach {where inst_name pin net} $moves {
    set net [resolve_net $where $inst_name $net]
    if {$net ne ""} { lappend statements $where $inst_name $pin $net }
}

# Connections, once every spare and net is declared
foreach {where inst_name pin net_name} $statements {
    if {[regexp {^spare_g\d+_} $inst_name] && ![dict exists $spares $inst_name]
        && ![dict exists $spares [escaped $inst_name]]} {
        lappend faults "$where: spare $inst_name is not declared"
        continue
    }
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { lappend faults "$where: no instance $inst_name"; continue }
    set inst_name [$inst getName]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { lappend faults "$where: $inst_name has no pin $pin"; continue }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "$where: $inst_name/$pin is a supply pin"
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" && $net_name ni $new_nets} { lappend faults "$where: no net $net_name"; continue }
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        lappend faults "$where: $net_name is a supply net"
        continue
    }
    foreach {earlier_iterm earlier_net} $connects {
        if {$earlier_iterm eq $iterm} { lappend faults "$where: $inst_name/$pin is connected twice" }
    }
    lappend connects $iterm $net_name
}

# A declared spare must still be free: its pins open or on its group's tie nets
dict for {name role} $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![regexp {^spare_g\d+_(hi|lo_\d+)$} [$net getName]]} {
            lappend faults "spare $name is in use: [[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
if {![llength $connects]} { lappend faults "[join $changes_files {, }]: no connect statement" }
if {[llength $faults]} {
    foreach fault $faults { puts "metal_eco: $fault" }
    error "metal_eco: [llength $faults] faults in the change list"
}

# Base
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [$::block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

proc wire_lengths {} {
    set lengths [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set lengths [$net getName] [[$net getWire] getLength]
    }
    return $lengths
}

proc total_um {lengths} {
    expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / [$::block getDbUnitsPerMicron]}
}

set base_cells [placement_snapshot]
set lengths_before [wire_lengths]

# Edits
# Spare tie nets and spares may be dont_touch, which refuses new connections. The flag is taken off the
# touched objects for the edits and the route, and put back afterwards.
global_route -start_incremental

set touched {}
set held {}
foreach {iterm net_name} $connects {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    foreach object [list $old $net] {
        if {$object ne "NULL" && $object ni $touched} { lappend touched $object }
    }
    $iterm disconnect
    $iterm connect $net
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    puts "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] from $from to $net_name"
}

# Every touched net that still has loads must have exactly one driver. A net left without any pin is
# removed, and one left with its driver alone stays.
set emptied {}
foreach net $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$loads && $drivers != 1} { lappend faults "[$net getName] has $drivers drivers for $loads loads" }
    if {!$loads && !$drivers} { lappend emptied $net }
}
foreach net $new_nets {
    if {[[$block findNet $net] getITerms] eq ""} { lappend faults "declared net $net has no pin" }
}
# A spare counts as used when the list names it or moves a pin onto a net that it drives (a spare tie).
dict for {name role} $spares {
    set driven {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend driven [[$iterm getNet] getName] }
    }
    set used 0
    foreach {iterm net_name} $connects {
        if {[[$iterm getInst] getName] eq $name || $net_name in $driven} { set used 1 }
    }
    if {!$used} { lappend faults "spare $name is declared but not used" }
}
if {[llength $faults]} {
    foreach fault $faults { puts "metal_eco: $fault" }
    error "metal_eco: [llength $faults] faults in the edited netlist"
}

set rerouted {}
set removed {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$net in $emptied} {
        set held [lsearch -all -inline -not -exact $held $net]
        lappend removed [$net getName]
        odb::dbNet_destroy $net
    } else {
        lappend rerouted [$net getName]
    }
}

# Route
# The router cures antennas as in the main flow. A diode that it adds stops the stage at the instance check.
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1
foreach object $held { $object setDoNotTouch 1 }

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks
set router_report [expr {[file exists $eco_dir/drc.rpt] ? [file size $eco_dir/drc.rpt] : -1}]
if {$router_report != 0} {
    set size [expr {$router_report < 0 ? "missing" : "$router_report bytes"}]
    error "metal_eco: the router left violations (report $eco_dir/drc.rpt, $size)"
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "metal_eco: $name is left without wires"
    }
}
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
if {$antennas} { error "metal_eco: $antennas antenna violations (report $eco_dir/antennas.rpt)" }

set eco_cells [placement_snapshot]
set differences {}
dict for {name place} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $eco_cells $name] ne $place} {
        lappend differences "$name was $place, is [dict get $eco_cells $name]"
    }
}
dict for {name place} $eco_cells {
    if {![dict exists $base_cells $name]} { lappend differences "$name added as $place" }
}
if {[llength $differences]} {
    foreach difference [lrange $differences 0 19] { puts "metal_eco: $difference" }
    error "metal_eco: [llength $differences] instances differ from the base"
}
puts "metal_eco: [dict size $eco_cells] instances keep their masters, places and orientations"

# Results
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Input pins that the change connected, for the timing report of the ECO's own paths
set pins [open $eco_dir/pins.txt w]
foreach {iterm net_name} $connects {
    if {[$iterm isInputSignal]} { puts $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
close $pins

set lengths_after [wire_lengths]
set moved_nets 0
dict for {name length} $lengths_before {
    if {$name in $rerouted || $name in $removed} continue
    if {![dict exists $lengths_after $name] || [dict get $lengths_after $name] != $length} {
        incr moved_nets
    }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $eco_dir/report.txt w]
puts $report "Metal-only ECO of $results/final.odb"
puts $report "Change lists [join $changes_files {, }]"
puts $report ""
puts $report "Spares used: [dict size $spares]"
dict for {name role} $spares {
    puts $report [format "  %-28s %-18s %s" $name [[[$block findInst $name] getMaster] getName] $role]
}
puts $report "Nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $report "  $name[expr {[[$block findNet $name] getWire] eq "NULL" ? ", its driver alone, no wire" : ""}]"
}
if {[llength $removed]} { puts $report "Nets removed, left without pins: [join [lsort $removed] {, }]" }
puts $report "Other nets whose wire length the router changed: $moved_nets"
set length_before [total_um $lengths_before]
set length_after [total_um $lengths_after]
puts $report [format "Routed wire length: %.1f um before, %.1f um after, %+.1f um added" \
    $length_before $length_after [expr {$length_after - $length_before}]]
puts $report ""
puts $report [format "Run time: %.1f s" $seconds]
close $report

set report [open $eco_dir/report.txt]
puts [read $report]
close $report

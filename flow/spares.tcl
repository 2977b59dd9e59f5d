# Spare cells: groups on a grid over the standard-cell area, placed fixed before global placement
# A later change of function can then be made in the metal layers alone, from the spares of the nearest
# group. Every input is tied inside its group and every output is left open, so a spare draws only
# leakage. The flops' clocks are tied low and their resets held inactive.

# Group contents: kind, master, row of the group, and the tie net of each input pin
# Liberty's fanout limit of 8 applies to the tie cells too, so a group has one high and two low ties.
set spare_kinds {
    flop    sg13g2_sdfrbpq_1 0 {D lo_0 SCD lo_0 SCE lo_0 CLK lo_0 RESET_B hi}
    clkgate sg13g2_lgcp_1    0 {GATE lo_0 CLK lo_0}
    tiehi   sg13g2_tiehi     0 {}
    tielo_0 sg13g2_tielo     0 {}
    nand2   sg13g2_nand2_1   1 {A hi B hi}
    nor2    sg13g2_nor2_1    1 {A lo_1 B lo_1}
    inv     sg13g2_inv_1     1 {A lo_1}
    and2    sg13g2_and2_1    1 {A hi B hi}
    or2     sg13g2_or2_1     1 {A lo_1 B lo_1}
    xnor2   sg13g2_xnor2_1   1 {A lo_1 B lo_1}
    mux2    sg13g2_mux2_1    1 {A0 lo_1 A1 hi S hi}
    buf     sg13g2_buf_4     1 {A lo_0}
    tielo_1 sg13g2_tielo     1 {}
}
set spare_columns 12
set spare_rows 7
if {[info exists ::env(SPARE_GRID)]} { lassign $::env(SPARE_GRID) spare_columns spare_rows }

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The lowest-cost place for a group near a point, as {lower upper x y0 y1 cost}
proc find_place {pairs width taken target_x target_y} {
    set best {}
    set best_cost {}
    foreach pair $pairs {
        lassign $pair lower upper x0 x1
        set site_width [[$lower getSite] getWidth]
        set origin [[$lower getBBox] xMin]
        set y0 [[$lower getBBox] yMin]
        set y1 [[$upper getBBox] yMax]

        # The place nearest the point, else the nearest beside whatever blocks it
        set candidates [list [expr {int($target_x - $width / 2.0)}]]
        foreach other $taken {
            lassign $other bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
            lappend candidates $bx1 [expr {$bx0 - $width}]
        }
        foreach x $candidates {
            set x [expr {max($x0, min($x, $x1 - $width))}]
            set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} continue
            set cost [expr {hypot($x + $width / 2.0 - $target_x, ($y0 + $y1) / 2.0 - $target_y)}]
            if {$best_cost ne "" && $cost >= $best_cost} continue
            set box [list $x $y0 [expr {$x + $width}] $y1]
            set clear 1
            foreach other $taken {
                if {[boxes_overlap $box $other]} { set clear 0; break }
            }
            if {!$clear} continue
            set best_cost $cost
            set best [list $lower $upper $x $y0 $y1 $cost]
        }
    }
    return $best
}

# The gap between the macros right below and right above a span, where it is under 150 um
proc channel_between {macros x0 x1 y0 y1} {
    set below {}
    set above {}
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$mx1 <= $x0 || $mx0 >= $x1} continue
        if {$my1 <= $y0 && ($below eq "" || $my1 > $below)} { set below $my1 }
        if {$my0 >= $y1 && ($above eq "" || $my0 < $above)} { set above $my0 }
    }
    if {$below eq "" || $above eq "" || $above - $below > 150000} { return {} }
    list $below $above
}

proc compare_places {a b} {
    set ay [lindex $a 3]
    set by [lindex $b 3]
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}
}

proc insert_spares {} {
    global spare_kinds spare_columns spare_rows
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Places that no group may take
    # A group keeps 25 um from a macro's pin edges, above and below it, so that it stands clear of the
    # SRAMs' pins in the channels. Beside a macro the halo is enough.
    set keep_out {}
    set macros {}
    set pin_margin 25000
    set side_margin 5000
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keep_out [list [expr {[$box xMin] - $side_margin}] [expr {[$box yMin] - $pin_margin}] \
                               [expr {[$box xMax] + $side_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Group size, two rows high
    set widths {0 0}
    foreach {kind master_name row pins} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # Row pairs: a row and the one right above it, over the same span
    set rows_at [dict create]
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set pairs {}
    foreach row [$block getRows] {
        set lower [$row getBBox]
        if {![dict exists $rows_at [$lower yMax]]} continue
        foreach above [dict get $rows_at [$lower yMax]] {
            set upper [$above getBBox]
            set x0 [expr {max([$lower xMin], [$upper xMin])}]
            set x1 [expr {min([$lower xMax], [$upper xMax])}]
            if {$x1 - $x0 >= $width} { lappend pairs [list $row $above $x0 $x1] }
        }
    }

    # Grid over the core
    # Grid points in the open are placed first, each in the nearest pair of rows. A point that falls on a
    # macro or a keep-out then moves to the nearest free place, and is dropped where a group already stands
    # within half a pitch of that place, since that group serves the same cells. In a channel between two
    # macros a group sits halfway between their pin edges, where it takes the least from the pin access and
    # the interface logic on either side.
    set core [$block getCoreArea]
    set pitch_x [expr {double([$core dx]) / $spare_columns}]
    set pitch_y [expr {double([$core dy]) / $spare_rows}]
    set open_points {}
    set covered_points {}
    for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set target_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
            set box [list [expr {$target_x - $width / 2.0}] [expr {$target_y - 4000}] \
                          [expr {$target_x + $width / 2.0}] [expr {$target_y + 4000}]]
            set blocked 0
            foreach other $keep_out {
                if {[boxes_overlap $box $other]} { set blocked 1; break }
            }
            if {$blocked} {
                lappend covered_points [list $target_x $target_y]
            } else {
                lappend open_points [list $target_x $target_y]
            }
        }
    }

    set placed_groups {}
    set group_centers {}
    set places {}
    foreach point [concat $open_points $covered_points] {
        lassign $point target_x target_y
        set taken [concat $keep_out $placed_groups]
        set best [find_place $pairs $width $taken $target_x $target_y]
        if {$best ne ""} {
            lassign $best lower upper x y0 y1
            set channel [channel_between $macros $x [expr {$x + $width}] $y0 $y1]
            if {$channel ne ""} {
                set best [find_place $pairs $width $taken $target_x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]]
            }
        }
        if {$best eq ""} { error "spares: no room for a group near ($target_x, $target_y)" }
        lassign $best lower upper x y0 y1 cost
        set center_x [expr {$x + $width / 2.0}]
        set center_y [expr {($y0 + $y1) / 2.0}]
        set near 0
        foreach center $group_centers {
            if {abs([lindex $center 0] - $center_x) < $pitch_x / 2 && abs([lindex $center 1] - $center_y) < $pitch_y / 2} {
                set near 1
            }
        }
        if {$near} {
            puts [format "spares: grid point (%.2f, %.2f) dropped, a group stands near its place" \
                      [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]]
            continue
        }
        lappend group_centers [list $center_x $center_y]
        lappend placed_groups [list [expr {$x - 20000}] [expr {$y0 - 20000}] \
                                    [expr {$x + $width + 20000}] [expr {$y1 + 20000}]]
        lappend places [list $lower $upper $x $y0 $y1 $cost]
    }

    # Groups numbered from the south-west, row by row
    set places [lsort -command compare_places $places]
    set group 0
    foreach place $places {
        lassign $place lower upper x y0 y1 best_cost
        # Ties first, then the cells that they hold
        set prefix [format "spare_g%02d" $group]
        set nets [dict create]
        foreach level {hi lo_0 lo_1} {
            dict set nets $level [odb::dbNet_create $block ${prefix}_$level]
        }
        set lefts [list $x $x]
        foreach {kind master_name row pins} $spare_kinds {
            set master [$db findMaster $master_name]
            set site_row [lindex [list $lower $upper] $row]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$site_row getOrient]
            $inst setLocation [lindex $lefts $row] [[$site_row getBBox] yMin]
            $inst setPlacementStatus FIRM
            foreach {pin level} $pins {
                [$inst findITerm $pin] connect [dict get $nets $level]
            }
            switch $kind {
                tiehi   { [$inst findITerm L_HI] connect [dict get $nets hi] }
                tielo_0 { [$inst findITerm L_LO] connect [dict get $nets lo_0] }
                tielo_1 { [$inst findITerm L_LO] connect [dict get $nets lo_1] }
            }
            $inst setDoNotTouch 1
            lset lefts $row [expr {[lindex $lefts $row] + [$master getWidth]}]
        }
        dict for {level net} $nets { $net setDoNotTouch 1 }
        puts [format "spares: group %2d at (%.2f, %.2f), %.0f um from its target" $group \
                  [expr {$x / 1000.0}] [expr {$y0 / 1000.0}] [expr {$best_cost / 1000.0}]]
        incr group
    }
    global_connect
    puts "spares: $group groups of [expr {[llength $spare_kinds] / 4}] cells"
}

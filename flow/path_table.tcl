# Worst setup paths as a table: start, end, slack, data arrival and logic levels
proc write_path_table {file count} {
    set table [open $file w]
    puts $table "start\tend\tslack_ns\tarrival_ns\tlevels"
    set path_ends [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
    set path_ends [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $path_ends]
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set levels 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL" || [get_property [get_lib_cells [get_full_name [$cell liberty_library]]/[get_name $cell]] is_sequential]} continue
            incr levels
        }
        puts $table [join [list \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] \
            [format %.3f [get_property $path_end slack]] \
            [format %.3f [get_property $path_end arrival]] \
            $levels] "\t"]
    }
    close $table
}

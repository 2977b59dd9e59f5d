# Fill cells
source [file join [file dirname [info script]] corners.tcl]
read_corner_stage 10_droute

# Plain fill only: IHP's decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage 11_fill

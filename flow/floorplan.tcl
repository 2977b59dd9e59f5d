# Floorplan: die, rows, tracks, macros and pins
source [file join [file dirname [info script]] settings.tcl]

read_design_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

source $results/floorplan_size.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

source $results/floorplan_place.tcl

# Keep-out around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

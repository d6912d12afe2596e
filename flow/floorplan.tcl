# Floorplan stage: netlist, outline, tracks, macros and pins
source [file dirname [info script]]/common.tcl

read_lefs
read_libs slow
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $constraints
set_wire_values

source $flow_dir/$level/floorplan.tcl
outline

# Routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

place_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_io

save_stage floorplan

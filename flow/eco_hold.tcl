# ECO on the routed level: hold at the fast corner in one of the modes that sign-off times
source [file dirname [info script]]/common.tcl
source $flow_dir/$level/eco.tcl

# Each mode gets a session of its own on the database of the one before, because the modes set
# their clocks and case analysis apart. Setup is timed at the slow corner in the same session, so
# that a hold buffer takes no more than the setup margin leaves.
set mode $::env(FLOW_MODE)
read_db $build/hold.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
  }
  foreach {block views} $blocks {
    read_liberty -corner $corner $views/${block}_$corner.lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Skew between clock ports that the parent gives the level, in the modes where one clock enters at
# all of them. The hold between the trees of those ports is repaired with it.
if {[info exists port_skew] && $mode in $port_skew_modes} {
  set_clock_latency -source -early -clock [all_clocks] [expr {-$port_skew}] [get_ports $port_skew_ports]
  set_clock_latency -source -late -clock [all_clocks] $port_skew [get_ports $port_skew_ports]
}
set_wire_values
set_dont_use $repair_dont_use
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

set reports $build/reports
extract_parasitics -for_timing
report_worst_slack -min -digits 3 > $reports/eco_hold_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $reports/eco_hold_$mode.txt

remove_fillers
set ::electrical_margin $eco_electrical_margin
set_max_transition $eco_max_transition [current_design]
set route_limit [expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
repair_on_extraction $eco_setup_margin $fast_hold_margin $route_limit
if {[info exists eco_antenna_margin]} {
  repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $reports/eco_hold_${mode}_antenna_drc.rpt -verbose 1 {*}$route_limit
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

extract_parasitics -for_timing
report_worst_slack -max -digits 3 >> $reports/eco_hold_$mode.txt
report_worst_slack -min -digits 3 >> $reports/eco_hold_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $reports/eco_hold_$mode.txt
save_stage hold

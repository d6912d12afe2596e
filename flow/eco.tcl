# ECO on the routed level, functional mode: setup, hold and limits with the margins that sign-off's
# maximum RC and fast corner ask for, after the shift-mode ECO
source [file dirname [info script]]/common.tcl
source $flow_dir/$level/eco.tcl

read_db $build/eco_shift.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $repair_dont_use
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

remove_fillers
# Block outputs near their capacitance limit, and block inputs on long nets, get a buffer beside the
# block first
if {[info exists eco_block_output_margin]} {
  source $flow_dir/block_outputs.tcl
  extract_parasitics -for_timing
  global_route -start_incremental
  set added [buffer_block_outputs $eco_block_output_margin $eco_block_output_buffer \
    [expr {$macro_halo + 4.0}] $build/reports/eco_block_outputs.txt]
  if {[info exists eco_block_input_length]} {
    incr added [buffer_block_inputs $eco_block_input_length $eco_block_input_buffer \
      [expr {$macro_halo + 4.0}] $build/reports/eco_block_inputs.txt]
  }
  global_route -end_incremental
  if {$added > 0} {
    detailed_route -output_drc $build/reports/eco_block_outputs_drc.rpt -verbose 1 \
      {*}[expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
  }
}
set ::electrical_margin $eco_electrical_margin
set_max_transition $eco_max_transition [current_design]
set route_limit [expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
repair_on_extraction $eco_setup_margin $eco_hold_margin $route_limit
if {[info exists eco_antenna_margin]} {
  repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $build/reports/eco_antenna_drc.rpt -verbose 1 {*}$route_limit
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

set reports $build/reports
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $reports/eco_wns.txt
report_tns -digits 3 >> $reports/eco_wns.txt
report_worst_slack -min -digits 3 >> $reports/eco_wns.txt
save_stage eco

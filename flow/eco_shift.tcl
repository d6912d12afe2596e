# ECO on the routed level, scan shift: hold on the chains, whose links routing has stretched or
# shortened since the hold repair before routing
source [file dirname [info script]]/common.tcl
source $flow_dir/$level/eco.tcl

read_db $build/route.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $shift_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $repair_dont_use
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

remove_fillers
set ::electrical_margin $eco_electrical_margin
repair_on_extraction 0.0 $eco_hold_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

extract_parasitics -for_timing
report_worst_slack -min -digits 3 > $build/reports/eco_shift_hold.txt
save_stage eco_shift

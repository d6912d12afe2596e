# Hold in scan shift on the built tree: the core and ring trees of a level end at different times,
# and in shift one scan clock drives both, so chain links between the two domains, and ports on
# ring flops, miss hold unless padded here. The functional constraints come back in the routing stage.
source [file dirname [info script]]/common.tcl

read_db $build/cts.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $shift_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $repair_dont_use
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $build/reports/cts_shift_hold.txt

save_stage cts_shift

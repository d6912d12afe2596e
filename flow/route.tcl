# Routing stage: global route, antenna repair, detailed route, repair on extracted wires, fill
source [file dirname [info script]]/common.tcl

load_stage cts_shift
set_dont_use $repair_dont_use

# Layers and their capacity. Metal1 carries signals between its rails, so its capacity is cut
# furthest, then that of Metal2, whose crowding slows the detailed router most.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose -allow_congestion

# Antennas on the global routes, then timing on the routes' wires
repair_antennas sg13g2_antennanp -ratio_margin 30
estimate_parasitics -global_routing
repair_on_global_routes $setup_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

set limit [expr {[info exists route_time_limit] ? [list -droute_time_limit $route_time_limit] : {}}]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$limit
save_stage route_detailed

# Timing on extracted wires, each round routed again, within the same bound of time
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
repair_on_extraction $routed_setup_margin $hold_margin [expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]

# Fill, with no decap cells, whose Metal1 breaks spacing beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

set reports $build/reports
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $reports/route_wns.txt
report_tns -digits 3 >> $reports/route_wns.txt
report_worst_slack -min -digits 3 >> $reports/route_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/route_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

save_stage route

# The router's own commands and options, for the layout scripts in flow/

# Options of the tree builder beyond the common ones: a bound on skew, so that the tree does not
# spend skew on timing
proc tree_options {} {
  list -max_skew $::cts_max_skew
}

# Timing and hold repair on the global routes, with no cell moved. The router's moves off sagging
# supply rails took two cells of a partition's late path 190 um away from their neighbours there, and
# the detailed route then read -2.5 ns on it.
proc repair_on_global_routes {setup_margin hold_margin} {
  repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $setup_margin
  repair_timing -hold -skip_cell_moves -hold_margin $hold_margin
}

# Timing, hold and electrical repair on extracted wires, each round routed again. Rounds are made
# for any gain: on the partition the default rounds stopped at -0.79 ns, these met with 0.26 ns.
proc repair_on_extraction {setup_margin hold_margin {route_args {}}} {
  set routing [expr {[llength $route_args] ? [list -route_args $route_args] : {}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_args {-skip_pin_swap} \
    -design_args [list -slew_margin $::electrical_margin -cap_margin $::electrical_margin] -all_gains \
    {*}[expr {$::repair_rounds > 2 ? [list -more_rounds -rounds $::repair_rounds] : [list -rounds $::repair_rounds]}] {*}$routing
}

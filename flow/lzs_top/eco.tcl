# lzs_top settings of the ECO on the routed database

# ECO on the routed database: sign-off at the maximum RC and the fast corner read setup, slew and
# hold tighter than the flow's extraction at the slow corner (routed partition: -1.7 ps of setup,
# -9 ps of hold at the fast corner, 2 pins 2% over the slew limit; with margins of 0.4 and 0.15 ns
# sign-off still read -8 ps of setup and -15 ps of hold). The slew limit is tightened to 80%
# for the repair alone, since repair on extracted wires takes no margin where nothing fails.
set eco_setup_margin 0.6
set eco_hold_margin 0.25
set eco_electrical_margin 30
set eco_max_transition 2.0
# Width of the Metal1 keep-off band round each SRAM, past the rule deck's 0.22 um
set metal1_band 0.5

# Steps of the top's own, ahead of the repair of each ECO stage. The shift stage repairs setup with
# the functional margin too: the ring link from partition 0 to partition 1 has only the 4 ns shift
# stagger less 1 ns of uncertainty, and sign-off's maximum RC read it 0.10 ns short with none.
# Capture mode times ring_rst_n from the core tree's mean, which the ring tree's sinks follow by
# up to 0.25 ns at the fast corner, and no stage repairs hold in that mode (removal at the ring
# reset synchronizer -0.05 ns). A delay cell after the port covers it, and recovery keeps 4 ns.
rename repair_on_extraction repair_on_extraction_common
proc repair_on_extraction {setup_margin hold_margin {route_args {}}} {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr placed [string match reset_delay_ring_rst_n* [$inst getName]]
  }
  if {!$placed} {
    global_route -start_incremental
    insert_buffer -buffer_cell $::reset_delay_cell -net ring_rst_n -buffer_name reset_delay_ring_rst_n \
      -net_name reset_delay_ring_rst_n
    detailed_placement
    global_route -end_incremental
  }
  repair_on_extraction_common [expr {max($setup_margin, $::eco_setup_margin)}] $hold_margin $route_args

  # Antennas with a margin, on the routed wires. The router's check leaves out the Metal2 below a
  # partition's pin that sign-off counts, up to a ratio of 90 (limit 200): it read 199 and 134 where
  # sign-off read 233 and 215.
  repair_antennas $::antenna_cell -ratio_margin $::eco_antenna_margin
  detailed_route -output_drc $::build/reports/eco_antenna_drc.rpt -verbose 1 {*}$route_args
}
set reset_delay_cell sg13g2_dlygate4sd3_1
set antenna_cell sg13g2_antennanp
set eco_antenna_margin 50

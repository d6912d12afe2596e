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

# The shift stage repairs setup with the functional margin. The ring link from partition 0 to
# partition 1 has only the 4 ns shift stagger less 1 ns of uncertainty, and sign-off's maximum RC
# read it 0.10 ns short with no margin.
set shift_setup_margin $eco_setup_margin

# Capture mode times ring_rst_n from the core tree's mean, which the ring tree's sinks follow by up
# to 0.25 ns at the fast corner (removal at the ring reset synchronizer -0.05 ns). A delay cell after
# the port covers it, and recovery keeps 4 ns.
set reset_delay_ports {ring_rst_n}
set reset_delay_cell sg13g2_dlygate4sd3_1

# Antennas are repaired with a margin after each repair on the routed wires. The margin dates from
# two nets into the partitions that the router read at 199 and 134 and sign-off at 233 and 215,
# before the top's layout took the partition's gate areas without a layer.
set antenna_cell sg13g2_antennanp
set eco_antenna_margin 50

# Hold at the fast corner, in every mode that sign-off times, aims 0.1 ns past the check, so that
# sign-off reads 0.05 ns at least. Its minimum RC read the hold into the SRAMs up to 0.025 ns under
# the flow's nominal wires.
set fast_hold_margin 0.1

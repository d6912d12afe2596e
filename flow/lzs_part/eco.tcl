# lzs_part settings of the ECO on the routed database

# ECO on the routed database: sign-off at the maximum RC and the fast corner read setup, slew and
# hold tighter than the flow's extraction at the slow corner (routed partition: -1.7 ps of setup,
# -9 ps of hold at the fast corner, 2 pins 2% over the slew limit; with margins of 0.4 and 0.15 ns
# sign-off still read -8 ps of setup and -15 ps of hold). The slew limit is tightened to 80%
# for the repair alone, since repair on extracted wires takes no margin where nothing fails.
set eco_setup_margin 0.6
set eco_hold_margin 0.25
set eco_electrical_margin 30
set eco_max_transition 2.0
# Block outputs loaded over 85% of their capacitance limit on the flow's nominal extraction get a 4x
# buffer beside the block's keep-out. The sign-off's maximum RC read an SRAM data output 13% over the
# flow's figure (65.8 fF against 58.4 fF, limit 64 fF), on a net that timing repair had buffered only
# 160 um away, and the electrical repair does not buffer a block's outputs.
set eco_block_output_margin 15
set eco_block_output_buffer sg13g2_buf_4
# Block inputs on routed nets over 1,000 um get a 4x buffer beside the block. The sign-off's maximum
# RC read an SRAM's BIST data input at 0.647 ns against its 0.595 ns slew limit, on a 1.27 mm net from
# one 8x inverter to both history RAMs of an engine, where the flow's extraction read 0.318 ns.
set eco_block_input_length 1000
set eco_block_input_buffer sg13g2_buf_4
# Width of the Metal1 keep-off band round each SRAM, past the rule deck's 0.22 um
set metal1_band 0.5

# Clock buffers of 1x and 2x on over 400 um of routed clock wire become 8x. The tree's other 2x
# buffers drive at most about 210 um.
set eco_clock_wire_length 400
set eco_clock_buffer sg13g2_buf_8

# Shift stage and reset ports
set shift_setup_margin 0.0
set reset_delay_ports {}

# Hold at the fast corner, in every mode that sign-off times, aims 0.08 ns past the check, so that
# sign-off reads 0.05 ns at least. Its minimum RC read the hold into the SRAMs up to 0.025 ns under
# the flow's nominal wires, and flat timing reads the partition's own paths up to 0.006 ns worse.
# An aim of 0.1 ns took 530 buffers and the core to 66.1%, over its limit.
set fast_hold_margin 0.08

# In shift and capture one scan clock enters at clk and ring_clk, through two clock muxes of the top.
# Flat timing read the hold between the core and ring trees up to 0.035 ns worse than the partition
# alone, so ring_clk is taken as up to 0.04 ns early or late there.
set port_skew 0.04
set port_skew_modes {shift capture}
set port_skew_ports ring_clk

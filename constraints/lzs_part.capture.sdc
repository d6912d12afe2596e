# lzs_part, scan capture mode

# Clocks
# In test the top gives both clock pins of partition k its own scan clock. The four copies differ
# only in the phase of that clock, and every port below is timed against it.
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
# The chip's skew between the five scan clock pins is held in the top's capture mode, which times every
# path between the levels whole through this level's views, so the ports here keep their budget.

# Test controls
# Test mode: the clock muxes and reset bypasses select the test side.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_load 0.020 [all_outputs]
# The abstract's views are written without the port drivers, so they carry no slow-corner cell.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival scan_clk]
set test_inputs [get_ports -filter "direction == input" {job_* tok_* swap_* mbist_* ring_in_* scan_in* rst_n ring_rst_n}]
set test_outputs [all_outputs]
set_input_delay {*}$test_edge -max 18.0 $test_inputs
set_input_delay {*}$test_edge -min 0.0 $test_inputs
set_output_delay {*}$test_edge -max 18.0 $test_outputs
set_output_delay {*}$test_edge -min 0.0 $test_outputs

# Scan enable
# scan_en falls within 18 ns of the start of a dead cycle, one with no pulse, that follows the last load
# cycle, and rises within 18 ns of the start of the capture cycle. Timed from this mode's edge at 0 ns,
# its hold check is against an edge at the change, which is at or after every real edge before it (the
# partition's last shift edge comes 24 ns or more earlier), and its setup check is against the edge
# 40 ns later, the capture edge or an unload edge no earlier than it. The sum with the top's own tree
# is timed flat.
set_input_delay {*}$test_edge -max 18.0 [get_ports scan_en]
set_input_delay {*}$test_edge -min 0.0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

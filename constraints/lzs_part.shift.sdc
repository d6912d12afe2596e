# lzs_part, scan shift mode

# Clocks
# In test the top gives both clock pins of partition k its own scan clock. The four copies differ
# only in the phase of that clock, and every port below is timed against it.
create_clock -name scan_clk -period 40.0 -waveform {4 24} [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Test mode: the clock muxes and reset bypasses select the test side.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

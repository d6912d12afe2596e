# lzs_part, functional mode

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Test controls
# Functional mode: clock muxes and reset bypasses select the functional side.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_load 0.020 [all_outputs]
# The abstract's views are written without the port drivers, so they carry no slow-corner cell.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
# The top registers every lane, token, swap and BIST signal next to the partition edge, so the wire
# between the two registers is the top's: it gets 70% of the period and the partition keeps the rest.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {job_* tok_* swap_* mbist_*}]
set core_outputs [get_ports -filter "direction == output" {job_* tok_* swap_* mbist_*}]
set_input_delay {*}$core_edge -max 5.6 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 5.6 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Scan data is idle in this mode, and its ports stay timed. They face the top's lockup latches and scan
# pins across half the die, so they take the budget of the other ports facing the top.
set_input_delay {*}$core_edge -max 5.6 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 5.6 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# The ring passes between neighbouring nodes on a 40 ns clock; half the period is outside.
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Asynchronous resets
# rst_n and ring_rst_n assert at any time and release through two-flop synchronizers. Each port is
# referred to its own clock, and its paths are bounded by one core period in place of a budget.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Bounded above; hold has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core and ring crossings
# clk and ring_clk are asynchronous. Every crossing is a request and acknowledge handshake on
# synchronized bits with the data held stable, so its paths are bounded by one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded by the line above; hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bounded by the line above; hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# lzs_top, memory BIST mode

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

# Memory BIST: every SRAM takes its BIST port, whose clock pins share the functional clock net.
set_case_analysis 1 [get_pins -hierarchical */?_BIST_EN]

# Drive and load
set_load 0.020 [all_outputs]
# The views of a level are written without the port drivers, so they carry no slow-corner cell.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Job input and output
set job_inputs [get_ports -filter "direction == input" {in_* out_ready}]
set job_outputs [get_ports -filter "direction == output" {in_ready out_*}]
set_input_delay {*}$core_edge -max 3.2 $job_inputs
set_input_delay {*}$core_edge -min 0.0 $job_inputs
set_output_delay {*}$core_edge -max 3.2 $job_outputs
set_output_delay {*}$core_edge -min 0.0 $job_outputs

# AXI4 to chip memory
set_input_delay {*}$core_edge -max 4.4 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_edge -max 4.4 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == output" axi_*]

# Scan data and the scan clocks are idle in this mode, and their ports stay timed. Each scan_out
# leaves a partition's last flop, which the partition's own budget holds to 2.4 ns past its mean clock
# arrival, and crosses half the die, so the outputs keep 5 ns of the period and give the tester's
# side 3 ns.
set_input_delay {*}$core_edge -max 4.0 [get_ports {scan_in* scan_clk_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in* scan_clk_*}]
set_output_delay {*}$core_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Control ring
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_out_*]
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

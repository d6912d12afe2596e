# lzs_top, scan shift mode

# Clocks
# The chip's test controller staggers the shift edges: the top first, then partitions 0 to 3,
# 4 ns apart. The top's core and ring flops take scan_clk_top, and both clock pins of partition k
# take scan_clk_pk. Lockup latches carry each chain from the top's segment into a partition.
create_clock -name scan_clk_top -period 40.0 -waveform {0 20} [get_ports scan_clk_top]
create_clock -name scan_clk_p0 -period 40.0 -waveform {4 24} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1 -period 40.0 -waveform {8 28} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2 -period 40.0 -waveform {12 32} [get_ports scan_clk_p2]
create_clock -name scan_clk_p3 -period 40.0 -waveform {16 36} [get_ports scan_clk_p3]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_*]

# Test controls
# Test mode: the clock muxes and reset bypasses select the test side.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift: the resets stay released, so every flop shifts.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drive and load
set_load 0.020 [all_outputs]
# The views of a level are written without the port drivers, so they carry no slow-corner cell.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
# Every port counts from the clock of the flops behind it: scan_clk_top for the top's own
# ports and the chains' inputs, and scan_clk_pk for the chains that leave partition k.
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival scan_clk_top]
set test_inputs [get_ports -filter "direction == input" {in_* out_ready axi_* ring_in_* scan_in* clk ring_clk}]
set test_outputs [get_ports -filter "direction == output" {in_ready out_* axi_* ring_out_*}]
set_input_delay {*}$test_edge -max 18.0 $test_inputs
set_input_delay {*}$test_edge -min 0.0 $test_inputs
set_output_delay {*}$test_edge -max 18.0 $test_outputs
set_output_delay {*}$test_edge -min 0.0 $test_outputs
foreach partition {0 1 2 3} {
  set chains [lmap chain {0 1 2 3 4 5 6 7} {get_ports "scan_out\[[expr {8 * $partition + $chain}]\]"}]
  set partition_edge [at_mean_arrival scan_clk_p$partition]
  set_output_delay {*}$partition_edge -max 18.0 $chains
  set_output_delay {*}$partition_edge -min 0.0 $chains
}

# Partition inputs
# In shift every register behind a partition's functional inputs takes its scan input, so what another
# clock's registers send there on their shift edge is never captured, and the 4 to 16 ns between the
# edges need not hold. Those paths keep a bound of half the shift period and their hold check. Only
# the chains, through the lockup latches, carry data that is captured. The bound names the pins with
# -through, because in a flat reading of both levels they are not endpoints.
foreach partition {0 1 2 3} {
  set functional_inputs [get_pins -filter "direction == input" [lmap port {job_* tok_credit* swap_* mbist_* ring_in_*} {
    string cat u_part$partition/ $port
  }]]
  set other_clocks [get_clocks [lsearch -all -inline -not {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} scan_clk_p$partition]]
  set_max_delay 20.0 -ignore_clock_latency -from $other_clocks -through $functional_inputs
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

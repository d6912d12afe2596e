# lzs_top, scan capture mode

# Clocks
# Capture pulses all five scan clocks together. The top's core and ring flops take scan_clk_top,
# and both clock pins of partition k take scan_clk_pk.
create_clock -name scan_clk_top -period 40.0 -waveform {0 20} [get_ports scan_clk_top]
create_clock -name scan_clk_p0 -period 40.0 -waveform {0 20} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1 -period 40.0 -waveform {0 20} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2 -period 40.0 -waveform {0 20} [get_ports scan_clk_p2]
create_clock -name scan_clk_p3 -period 40.0 -waveform {0 20} [get_ports scan_clk_p3]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_*]

# The chip may skew the five scan clock pins against each other by up to 0.15 ns in capture, so every
# path between two different scan clocks takes that on top of the 0.05 ns hold uncertainty.
set scan_clocks {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
foreach launch $scan_clocks {
  foreach capture [lsearch -all -inline -not $scan_clocks $launch] {
    set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] 0.20
  }
}

# Test controls
# Test mode: the clock muxes and reset bypasses select the test side.
set_case_analysis 1 [get_ports scan_mode]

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
set test_inputs [get_ports -filter "direction == input" {in_* out_ready axi_* ring_in_* scan_in* rst_n ring_rst_n clk ring_clk}]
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

# Scan enable
# scan_en falls within 18 ns of the start of a dead cycle, one with no pulse, that follows the last load
# cycle, and rises within 18 ns of the start of the capture cycle. With all five clocks at 0 ns, its hold
# check is against an edge at the change, which is at or after every real edge before it (the last load
# cycle's edges end at scan_clk_p3's, 24 ns before the dead cycle), and its setup check is against the
# edge 40 ns later: the capture edge, or an unload edge at 40 to 56 ns. The rise in the last set-up
# cycle ahead of the first load has the same shape. The partitions' views check scan_en against both
# of their clock pins, so these delays also time scan_en into every partition here, and flat timing
# times the same paths whole.
set_input_delay {*}$test_edge -max 18.0 [get_ports scan_en]
set_input_delay {*}$test_edge -min 0.0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en's setup and hold on the partition's Liberty view at one corner, in the capture mode's frame
# The view stands alone in a wrapper with the partition's clock pins and scan_en as ports. The clock,
# drivers, uncertainty and derates are those of the partition's capture constraints, and scan_en
# arrives where the hand-off netlist's capture run found it (budget and reference pin), so the
# figures can be set beside the partition's own sign-off.
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_SCAN_EN_VIEWS)/lzs_part_$corner.lib
set reports $::env(HANDOFF_REPORTS)
set label "handoff timing lzs_part/capture/$corner"

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

if {![regexp {^SCAN_EN_ARRIVAL lzs_part capture (\w+) max (\S+) min (\S+)$} $::env(HANDOFF_SCAN_EN_ARRIVAL) -> found late early]
    || $found ne $corner} {
  fail "cannot run, no scan_en arrival of the netlist's capture run at $corner"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set cells $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach file [list $cells $view] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "cannot run, missing $file"
  }
}

# Wrapper around the view
foreach file [list $cells $view] {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
file mkdir $reports
set wrapper $reports/scan_en_$corner.v
set channel [open $wrapper w]
puts $channel "module scan_en_wrapper (input clk, input ring_clk, input scan_en);"
puts $channel "  lzs_part u_part (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en));"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
if {[catch {link_design -no_black_boxes scan_en_wrapper} linked] || !$linked} {
  fail "$view holds no cell lzs_part with pins clk, ring_clk and scan_en"
}

# The view must check scan_en against each clock pin
foreach clock_pin {clk ring_clk} {
  set checks [get_timing_edges -from [get_pins u_part/$clock_pin] -to [get_pins u_part/scan_en]]
  if {![llength $checks]} {
    fail "$view has no scan_en check against $clock_pin"
  }
}

# Capture mode
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_input_delay -clock scan_clk -max $late [get_ports scan_en]
set_input_delay -clock scan_clk -min $early [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup > 1e6 || $hold > 1e6} {
  fail "$view times no scan_en path"
}
puts [format "SCAN_EN lzs_part capture %s setup %.6f hold %.6f" $corner $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/scan_en_$corner.setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $reports/scan_en_$corner.hold.txt

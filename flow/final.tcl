# Final stage: the routed level's database, DEF and netlist, and its timing on extracted wires
source [file dirname [info script]]/common.tcl

read_db [file dirname $build]/route/hold.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Supply taps at the north and south edges. They go in here, after routing, because the tap layer
# carries nothing but the supply grid (signals stop at TopMetal1), so no routed wire, cell or signal
# pin moves, and a change of the taps redoes only this stage.
if {[info exists tap_layer]} {
  source $flow_dir/taps.tcl
  build_taps
}

save_stage $level
write_def $build/$level.def
write_verilog $build/$level.v

set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/final_wns.txt
report_tns -digits 3 >> $reports/final_wns.txt
report_worst_slack -min -digits 3 >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

# Feed points of the drop analysis, one at the middle of each tap's pin
if {[info exists tap_layer]} {
  set file [open $build/taps.toml w]
  foreach net {VDD VSS} {
    set points [lmap pin [tap_pins $net] {
      lassign $pin x0 y0 x1 y1
      format {["%s", %.2f, %.2f]} $tap_layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]
    }]
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
}

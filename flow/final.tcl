# Final stage: the routed level's database, DEF and netlist, and its timing on extracted wires
source [file dirname [info script]]/common.tcl

read_db [file dirname $build]/route/hold.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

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

# Supply taps of a level that has them: three per rail on the northmost and three on the
# southmost strap of its tap layer, at a sixth, a half and five sixths of the die's width
if {[info exists tap_layer]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set file [open $build/taps.toml w]
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $tap_layer && [$box getDX] > [$box getDY]} {
          lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set points {}
    foreach strap [list [lindex $straps 0] [lindex $straps end]] {
      lassign $strap y0 y1 x0 x1
      foreach share {1 3 5} {
        set x [expr {max($x0, min($x1, [$die xMin] + [$die dx] * $share / 6))}]
        lappend points [format {["%s", %.2f, %.2f]} $tap_layer [um $x] [um [expr {($y0 + $y1) / 2}]]]
      }
    }
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
}

# ECO on the routed level, scan shift: hold on the chains, whose links routing has stretched or
# shortened since the hold repair before routing
source [file dirname [info script]]/common.tcl
source $flow_dir/$level/eco.tcl

read_db $build/route.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $shift_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $repair_dont_use
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

remove_fillers

# Buffers left driving a net with no load, such as those that drove a scan_out port from its tie
# cell before the chain took the port over. Their net keeps the port's name, which a netlist written
# from the layout reads as a second driver of the port.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  set buffers 0
  foreach inst $drivers {
    incr buffers [string match sg13g2_buf_* [[$inst getMaster] getName]]
  }
  if {$loads || ![llength $drivers] || $buffers != [llength $drivers]} continue
  puts "eco: [$net getName] drives nothing, its buffers [lmap inst $drivers {$inst getName}] go"
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set ::electrical_margin $eco_electrical_margin
set_max_transition $eco_max_transition [current_design]
repair_on_extraction 0.0 $eco_hold_margin [expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

extract_parasitics -for_timing
report_worst_slack -min -digits 3 > $build/reports/eco_shift_hold.txt
save_stage eco_shift

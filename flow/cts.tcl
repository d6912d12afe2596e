# Clock tree stage: the tree, the SRAMs on an early branch, then timing and hold repair on it
source [file dirname [info script]]/common.tcl

read_db [file dirname $build]/place/$level.odb
read_libs slow
read_sdc $constraints
set_wire_values
set_dont_use $repair_dont_use

# SRAM clock pins leave the tree while it is built, and come back on an early branch, so that
# their inputs hold and their outputs have time left in the cycle.
set sram_clocks {}
foreach inst [instances_of RM_*] {
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# A root cell that a level names stands at the centre of its sinks before its tree is built. The
# placer leaves a clock mux beside the ports that feed it, since the clock net it drives counts for
# nothing there, and the tree must then climb from the die's edge to its registers.
source $flow_dir/early_branch.tcl
if {[info exists centred_roots]} {
  foreach name $centred_roots {
    set inst [[ord::get_db_block] findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center_of [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    set from [center_of $inst]
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {round($sum_y / $sinks)}]
    $inst setLocation $x $y
    puts [format "centred root: %s from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of %d sinks" $name \
      [um [lindex $from 0]] [um [lindex $from 1]] [um $x] [um $y] $sinks]
  }
  detailed_placement
}

# Trees on the named roots alone, where a level sets them: the nets behind them stay as they are.
set roots {}
if {[info exists tree_roots]} {
  foreach name $tree_roots {
    if {[set inst [[ord::get_db_block] findInst $name]] ne "NULL"} {
      lappend roots [[$inst findITerm X] getNet]
    } else {
      lappend roots [[[ord::get_db_block] findBTerm $name] getNet]
    }
  }
  set roots [list -clk_nets [lmap net $roots {$net getName}]]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none {*}$roots {*}[tree_options]

estimate_parasitics -placement
source $flow_dir/block_clocks.tcl
set sram_target [hang_early $sram_clocks $sram_clock $sram_lead $early_buffer]
trim_early $sram_clocks $sram_target
source $flow_dir/tree_balance.tcl
foreach {root clock reference} $balanced_trees {
  balance_tree $root $clock $reference $tree_delay_cell 0.15
}
foreach {master pin clock root} $block_clocks {
  drive_blocks $master $pin $clock $root [lindex $blocks 1] $block_buffer
}

# Constraints again on the built tree, so that port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_early_branches $sram_clocks $sram_clock
foreach {master pin clock root} $block_clocks {
  report_block_clocks $master $pin $clock [lindex $blocks 1]
}

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A clock port of a few sinks can come out of the tree builder with no tree, and timing repair takes
# out the buffer that placement gave its port, or strings 1x and 2x buffers to its muxes, since
# functional mode times the scan clocks as idle inputs. In capture those buffers set how late each
# partition takes its clock (1.59 ns at partition 0 on one layout, 0.4 ns later than the layout
# before, for 0.78 ns of missed hold). Each such port's buffers on the way to its muxes take the
# tree's root buffer, a port with none gets one, the first stands at the port, so that no repair
# buffers the port's wire, and all are held from later repair.
if {[info exists clock_port_buffers]} {
  set root_master [[ord::get_db] findMaster $cts_root_buffer]
  foreach name $clock_port_buffers {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -buffer_name root_$name -net_name root_$name
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    set port_place [center_of [lindex [$bterm getBPins] 0]]
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setLocation {*}$port_place
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set buffer [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
          $buffer swapMaster $root_master
          $buffer setDoNotTouch 1
          lappend next [[$buffer findITerm X] getNet]
        }
      }
      set nets $next
    }
  }
}
if {[info exists test_clock_ports]} {
  source $flow_dir/test_clocks.tcl
  balance_test_clocks $test_clock_ports $test_mode_port $test_clock_cells $test_clock_tolerance [lindex $block_clocks 1]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_early_branches $sram_clocks $sram_clock
foreach {master pin clock root} $block_clocks {
  report_block_clocks $master $pin $clock [lindex $blocks 1]
}

set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/cts_wns.txt
report_tns -digits 3 >> $reports/cts_wns.txt
report_worst_slack -min -digits 3 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt

save_stage cts

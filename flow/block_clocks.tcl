# Clock pins of hardened blocks, each driven early by the block's own insertion delay
#
# The clock mux in front of a block's pin takes its functional input from the tap of a tree, named
# by its root cell or port, whose arrival, with the wire to the mux, comes nearest the level's mean
# register arrival less the block's insertion delay. The mux's present input stands in when no tap
# comes nearer. Taps come from the SRAMs' early branches (clock_taps, rise_arrival, center_of).

# Insertion delay of a block's clock pin at the slow corner, from its timing view
proc block_insertion {library pin} {
  set source [open $library]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start $end]
  # The first entry of each table, at the sharpest clock edge, as a buffer of the tree gives it
  set latest 0.0
  foreach {match values} [regexp -all -inline {max_clock_tree_path;[^v]*values\("([^"]*)"\)} $body] {
    set latest [expr {max($latest, [lindex [split $values ", "] 0])}]
  }
  return $latest
}

proc drive_blocks {master pin clock root views buffer} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $buffer]
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set delay_tolerance 0.05
  # The wire estimate below holds for a short hop: a tap further from the mux is left out, since its
  # buffer would drive the long wire alone.
  set reach 300.0
  set buffer_delay 0.15
  set delay_per_um 0.0006
  set index 0
  set mean [mean_register_arrival $clock]
  set insertion [block_insertion $views/${master}_slow.lib $pin]
  if {[set root_inst [$block findInst $root]] ne "NULL"} {
    set taps [clock_taps [[[$root_inst findITerm X] getNet] getName]]
  } else {
    set taps [clock_taps [[[$block findBTerm $root] getNet] getName]]
  }
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm $pin]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set input [$driver findITerm A0]
    set pass [expr {[rise_arrival [get_pins "[$inst getName]/$pin"]] - [rise_arrival [get_pins "[$driver getName]/A0"]]}]
    set target [expr {$mean - $insertion - $pass}]
    set best [list [expr {abs([rise_arrival [get_pins "[$driver getName]/A0"]] - $target)}] [$input getNet] {}]
    set here [center_of $driver]
    foreach tap $taps {
      lassign $tap net time place
      set far [expr {(abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])) / 1000.0}]
      if {$far > $reach} continue
      set cost [expr {abs($time + $buffer_delay + $far * $delay_per_um - $target)}]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $net $place]
      }
    }

    # A tap of the tree feeds the mux through a buffer of its own beside the tap, so that the
    # long wire to the mux loads that buffer and not the tree.
    lassign $best cost net place
    if {$net ne [$input getNet]} {
      set branch [odb::dbInst_create $block $cell "block_branch_$index"]
      set branch_net [odb::dbNet_create $block "block_clock_$index"]
      $branch setLocation [lindex $place 0] [lindex $place 1]
      $branch setPlacementStatus PLACED
      [$branch findITerm A] connect $net
      [$branch findITerm X] connect $branch_net
      $input disconnect
      $input connect $branch_net
    }
    incr index
    puts [format "block clock: %s/%s from %s, aimed at %.3f ns for an insertion of %.3f ns and registers at %.3f ns" \
      [$inst getName] $pin [$net getName] [expr {$target + $pass}] $insertion $mean]

    # Where no tap comes late enough, delay cells in front of the mux make up the rest, largest
    # first; a cell that takes the pin past the aim is swapped for the next smaller one.
    set aim [expr {$target + $pass}]
    for {set cells 0} {$cells < 8} {incr cells} {
      estimate_parasitics -placement
      set time [rise_arrival [get_pins "[$inst getName]/$pin"]]
      if {$time > $aim - $delay_tolerance} break
      set feed [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] "block_delay_${index}_$cells"]
      set delayed [odb::dbNet_create $block "block_delayed_${index}_$cells"]
      lassign [center_of $driver] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delayed
      $input disconnect
      $input connect $delayed
      foreach smaller [lrange $delay_cells 1 end] {
        estimate_parasitics -placement
        if {[rise_arrival [get_pins "[$inst getName]/$pin"]] < $aim + $delay_tolerance} break
        $delay swapMaster [[ord::get_db] findMaster $smaller]
      }
    }
    if {$cells} {
      puts [format "block clock: %s/%s delayed by %d cells to %.3f ns" [$inst getName] $pin $cells $time]
    }
  }
}

proc report_block_clocks {master pin clock views} {
  set mean [mean_register_arrival $clock]
  set insertion [block_insertion $views/${master}_slow.lib $pin]
  foreach inst [instances_of $master] {
    set time [rise_arrival [get_pins "[$inst getName]/$pin"]]
    puts [format "block clock: %s/%s at %.3f ns, its registers at %.3f ns against the level's %.3f ns" \
      [$inst getName] $pin $time [expr {$time + $insertion}] $mean]
  }
}

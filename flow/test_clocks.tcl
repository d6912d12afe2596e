# Test clocks matched to the functional tree
#
# Behind each clock mux the tree is the same in every mode, so a capture edge reaches every register
# as the functional edge does when each mux's test input sees its scan clock as late as its
# functional input sees the functional clock. Delay cells in front of each test input make up the
# difference. The scan clock that is latest already sets a common offset for all of them.

# Scan clock muxes behind a port: the loads past its chain of buffers
proc test_clock_muxes {port} {
  set muxes {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "A1"} {
          lappend muxes $inst
        }
      }
    }
    set nets $next
  }
  return $muxes
}

proc test_input_delay {port mux} {
  expr {[rise_arrival [get_pins [$mux getName]/A1]] - [rise_arrival [sta::get_port_pin [get_ports $port]]]}
}

proc balance_test_clocks {ports cells tolerance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Offset: how much later than its functional input the latest test input already is
  set pairs {}
  set offset 0.0
  foreach port $ports {
    foreach mux [test_clock_muxes $port] {
      set functional [rise_arrival [get_pins [$mux getName]/A0]]
      set test [test_input_delay $port $mux]
      set offset [expr {max($offset, $test - $functional)}]
      lappend pairs $port $mux $functional
    }
  }

  # Each test input is delayed until it lies within the tolerance of its aim. A cell that takes it
  # past the aim is swapped for the next smaller one.
  set index 0
  foreach {port mux functional} $pairs {
    set aim [expr {$functional + $offset}]
    set input [$mux findITerm A1]
    set place [center_of $mux]
    set added 0
    while {$added < 8} {
      estimate_parasitics -placement
      set test [test_input_delay $port $mux]
      if {$test > $aim - $tolerance} break
      set net [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] "test_clock_delay_$index"]
      set delayed [odb::dbNet_create $block "test_clock_delayed_$index"]
      incr index
      incr added
      $delay setLocation {*}$place
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $delayed
      $input disconnect
      $input connect $delayed
      foreach smaller [lrange $cells 1 end] {
        estimate_parasitics -placement
        if {[test_input_delay $port $mux] < $aim + $tolerance} break
        $delay swapMaster [[ord::get_db] findMaster $smaller]
      }
    }
    set test [test_input_delay $port $mux]
    puts [format "test clock: %s/A1 from %s at %.3f ns after %d cells, its functional input at %.3f ns, aim %.3f ns" \
      [$mux getName] $port $test $added $functional $aim]
  }

  # Later repair leaves the test clocks' cells and nets alone
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A1"} continue
          $inst setDoNotTouch 1
          lappend next [[$inst findITerm X] getNet]
        }
      }
      set nets $next
    }
  }
}

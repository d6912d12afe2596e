# Test clocks matched to the functional tree
#
# Behind each clock mux the tree is the same in every mode, so a capture edge reaches every register
# as the functional edge does when each mux's test input sees its scan clock as late as its
# functional input sees the functional clock. Delay cells in front of each test input make up the
# difference. A block's other clock pins are the exception: in function they run on clocks of their
# own, while the block balanced its trees for all of its clock pins rising together, so in test they
# take the arrival of the block's reference clock pin. The test input that is latest already sets a
# common offset for all of them.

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

# The pin of a hardened block that a mux drives, as {instance pin}, or nothing
proc test_clock_block_pin {mux} {
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Arrival of the test edge at a mux's output, while the probe clocks stand on the scan ports. The
# port's input delay brings its data there as well, 4 ns or more later, so the earliest arrival is
# the probe clock's.
proc test_arrival {mux} {
  estimate_parasitics -placement
  set slack [sta::worst_slack_cmd max]
  set vertex [lindex [[get_pins [$mux getName]/X] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set earliest ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  $paths finish
  sta::time_sta_ui $earliest
}

# Delay cells in front of a mux's test input until its output lies within the tolerance of the aim.
# A cell that takes it past the aim is swapped for the next smaller one.
proc delay_test_input {mux aim cells tolerance} {
  set block [ord::get_db_block]
  set input [$mux findITerm A1]
  set place [center_of $mux]
  set added 0
  while {$added < 8 && [test_arrival $mux] < $aim - $tolerance} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] "test_clock_delay_$::test_clock_cells"]
    set delayed [odb::dbNet_create $block "test_clock_delayed_$::test_clock_cells"]
    incr ::test_clock_cells
    incr added
    $delay setLocation {*}$place
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed
    foreach smaller [lrange $cells 1 end] {
      if {[test_arrival $mux] < $aim + $tolerance} break
      $delay swapMaster [[ord::get_db] findMaster $smaller]
    }
  }
  return $added
}

proc balance_test_clocks {ports mode_port cells tolerance reference_pin} {
  set block [ord::get_db_block]
  set ::test_clock_cells 0
  estimate_parasitics -placement

  # Functional arrivals at each mux's output
  set muxes {}
  foreach port $ports {
    foreach mux [test_clock_muxes $port] {
      dict set muxes [$mux getName] [dict create port $port inst $mux \
        functional [rise_arrival [get_pins [$mux getName]/X]] pin [test_clock_block_pin $mux]]
    }
  }

  # Test arrivals, with the test side of every mux selected and a probe clock on each scan port
  set_case_analysis 1 [get_ports $mode_port]
  foreach port $ports {
    create_clock -name test_probe_$port -period 40.0 [get_ports $port]
  }
  set_propagated_clock [get_clocks test_probe_*]

  # A block's reference pin, and a mux of no block, aims at its functional arrival. A block's other
  # clock pins aim at the test arrival of its reference pin, which is later by the common offset.
  set references {}
  set reference_muxes {}
  dict for {name mux} $muxes {
    lassign [dict get $mux pin] instance pin
    if {$pin eq $reference_pin} {
      dict set references $instance [dict get $mux functional]
      dict set reference_muxes $instance [dict get $mux inst]
    }
  }
  set offset 0.0
  dict for {name mux} $muxes {
    lassign [dict get $mux pin] instance pin
    set base [expr {$pin ne "" && $pin ne $reference_pin ? [dict get $references $instance] : [dict get $mux functional]}]
    set offset [expr {max($offset, [test_arrival [dict get $mux inst]] - $base)}]
  }
  foreach pass {reference other} {
    dict for {name mux} $muxes {
      lassign [dict get $mux pin] instance pin
      set other [expr {$pin ne "" && $pin ne $reference_pin}]
      if {$other != ($pass eq "other")} continue
      if {$other} {
        set aim [test_arrival [dict get $reference_muxes $instance]]
      } else {
        set aim [expr {[dict get $mux functional] + $offset}]
      }
      set added [delay_test_input [dict get $mux inst] $aim $cells $tolerance]
      puts [format "test clock: %s from %s at %.3f ns after %d cells, functional %.3f ns, aim %.3f ns" \
        $name [dict get $mux port] [test_arrival [dict get $mux inst]] $added [dict get $mux functional] $aim]
    }
  }

  delete_clock [get_clocks test_probe_*]
  set_case_analysis 0 [get_ports $mode_port]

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

# Buffers beside the outputs of SRAMs and hardened blocks whose load comes near the output's
# capacitance limit on the routed wires, and beside inputs on long nets. Timing repair buffers such a net only where its slack asks for
# it, and the electrical repair cannot size a block's driver, so a long net from an SRAM's data output
# stays as routed; the sign-off's maximum RC then reads it over the limit while the flow's nominal
# extraction reads it under. Each such net gets a buffer just past the block's keep-out, on the way
# to its loads, and is routed again. Call with parasitics extracted, fillers removed, and the routing
# open for incremental change.

# Returns the nets driven by block outputs that load them over (100 - margin)% of their limit, as
# lists of {output pin, net, load in fF, limit in fF}
proc block_outputs_over {margin} {
  set block [ord::get_db_block]
  set corner [sta::cmd_corner]
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      # Liberty gives the limit in pF and the net's load comes in farads
      set limit [expr {1000.0 * [sta::max_capacitance_check_limit $pin]}]
      if {$limit <= 0} continue
      set load [expr {1e15 * [[sta::find_net [$net getName]] capacitance $corner max]}]
      if {$load > $limit * (100.0 - $margin) / 100.0} {
        lappend over [list $iterm $net $load $limit]
      }
    }
  }
  return $over
}

# Puts a buffer of master $cell beside each such output, $distance um from the pin towards its loads'
# centre, and legalizes the new buffers alone. Returns the number of buffers.
proc buffer_block_outputs {margin cell distance report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [block_outputs_over $margin]
  set stream [open $report w]
  puts $stream "Block outputs loaded over [expr {100 - $margin}]% of their capacitance limit on the flow's extraction"
  set index 0
  set nets {}
  foreach item $over {
    lassign $item iterm net load limit
    lassign [$iterm getAvgXY] ok px py
    set sx 0.0
    set sy 0.0
    set count 0
    foreach load_term [$net getITerms] {
      if {![$load_term isInputSignal]} continue
      lassign [$load_term getAvgXY] ok lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      incr count
    }
    if {$count == 0} continue
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set length [expr {hypot($cx - $px, $cy - $py)}]
    set step [expr {min($distance * $dbu, $length / 2.0)}]
    if {$length > 0} {
      set x [expr {($px + ($cx - $px) * $step / $length) / $dbu}]
      set y [expr {($py + ($cy - $py) * $step / $length) / $dbu}]
    } else {
      set x [expr {$px / double($dbu)}]
      set y [expr {$py / double($dbu)}]
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name block_out_$index -net_name block_out_$index]
    puts $stream [format "  %s: %.1f fF of %.1f fF, %.0f um to its loads, buffer %s at (%.1f, %.1f)" \
      $pin_name $load $limit [expr {$length / $dbu}] [get_full_name $buffer] $x $y]
    lappend nets $net
    incr index
  }
  puts $stream "$index buffers"
  close $stream
  if {$index == 0} {
    return 0
  }
  # Only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match block_out_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The driver's old wire goes, and both halves are routed again
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $index
}

# Returns the signal nets into block inputs whose routed wire is longer than $length um, as lists of
# {net, block instance, load pins of that instance, wire length in um}. The length stands in for the
# slew, since the flow's extraction reads the resistance of such a wire far under the sign-off's (0.318
# against 0.647 ns of slew on a 1.27 mm net, with the same capacitance).
proc block_inputs_over {length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set pins {}
  array set lengths {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_clock]} continue
      set wire_length [expr {[[$net getWire] getLength] / double($dbu)}]
      if {$wire_length <= $length} continue
      set key [list $net $inst]
      lappend pins($key) $iterm
      set lengths($key) $wire_length
    }
  }
  set over {}
  foreach key [lsort [array names lengths]] {
    lassign $key net inst
    lappend over [list $net $inst $pins($key) $lengths($key)]
  }
  return $over
}

# Puts a buffer of master $cell before each such block's pins on the net, $distance um from the pins
# towards the net's driver, and legalizes the new buffers alone. Returns the number of buffers.
proc buffer_block_inputs {length cell distance report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [block_inputs_over $length]
  set stream [open $report w]
  puts $stream "Block inputs on routed nets longer than $length um"
  set index 0
  set nets {}
  foreach item $over {
    lassign $item net inst iterms wire_length
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} continue
    set sx 0.0
    set sy 0.0
    set load_pins {}
    foreach term $iterms {
      lassign [$term getAvgXY] ok lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      lappend load_pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    }
    set px [expr {$sx / [llength $iterms]}]
    set py [expr {$sy / [llength $iterms]}]
    lassign [$driver getAvgXY] ok dx dy
    set span [expr {hypot($dx - $px, $dy - $py)}]
    set step [expr {min($distance * $dbu, $span / 2.0)}]
    if {$span > 0} {
      set x [expr {($px + ($dx - $px) * $step / $span) / $dbu}]
      set y [expr {($py + ($dy - $py) * $step / $span) / $dbu}]
    } else {
      set x [expr {$px / double($dbu)}]
      set y [expr {$py / double($dbu)}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
      -buffer_name block_in_$index -net_name block_in_$index]
    puts $stream [format "  %s: %d pins of %s, %.0f um of wire, %.0f um from the driver, buffer %s at (%.1f, %.1f)" \
      [$net getName] [llength $iterms] [$inst getName] $wire_length [expr {$span / $dbu}] \
      [get_full_name $buffer] $x $y]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
    incr index
  }
  puts $stream "$index buffers"
  close $stream
  if {$index == 0} {
    return 0
  }
  # Only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match block_in_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The driver's old wire goes, and every part of the net is routed again
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $index
}

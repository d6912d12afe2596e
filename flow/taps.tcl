# Supply taps: three per rail on each of the north and south edges, at a sixth, a half and five
# sixths of the die's width, reached from outside on the tap layer.
#
# The outermost strap at both edges is VSS and the next one in is VDD. A VDD tap is a stub from the
# VDD strap to the edge through a gap cut in the VSS strap, and a VSS tap a stub from the VSS strap
# to the edge. Each stub runs over a TopMetal1 strap of its own net, so no via of VSS lies in a gap
# and the VSS strap pieces stay joined to the VSS straps below.

# Wires of a net on a layer, horizontal or vertical
proc supply_boxes {net layer horizontal} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {([$box getDX] > [$box getDY]) == $horizontal} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Pin shapes of a net's taps as {x0 y0 x1 y1}: the last stretch of each stub at the die's edge
proc tap_pins {net} {
  global tap_layer tap_pin_depth
  set die [[ord::get_db_block] getDieArea]
  set depth [dbu $tap_pin_depth]
  set pins {}
  foreach box [supply_boxes $net $tap_layer 0] {
    if {[$box yMin] == [$die yMin]} {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $depth}]]
    } elseif {[$box yMax] == [$die yMax]} {
      lappend pins [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
}

# Centre of the strap of a net on the layer below that lies nearest to x and crosses y
proc strap_below {net x y} {
  global tap_below
  set best ""
  foreach box [supply_boxes $net $tap_below 0] {
    if {[$box yMin] > $y || [$box yMax] < $y} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  if {$best eq ""} {
    error "taps: no $net strap on $tap_below crosses y [um $y] near x [um $x]"
  }
  return $best
}

# Cut a gap from x0 to x1 into a strap, in its wire and in its pin
proc cut_strap {net strap x0 x1} {
  global tap_layer
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $tap_layer]
  lassign $strap y0 y1
  foreach box [supply_boxes $net $tap_layer 1] {
    if {[$box yMin] != $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set swire [$box getSWire]
    set pieces [list [list [$box xMin] $x0] [list $x1 [$box xMax]]]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      lassign $piece from to
      if {$to > $from} {
        odb::dbSBox_create $swire $layer $from $y0 $to $y1 $type
      }
    }
  }
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set cut 0
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] eq $tap_layer && [$box yMin] == $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend shapes [lreplace $shape 3 3 $x0] [lreplace $shape 1 1 $x1]
        set cut 1
      } else {
        lappend shapes $shape
      }
    }
    if {!$cut} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape shape_layer from bottom to top
      if {$to > $from} {
        odb::dbBox_create $new $shape_layer $from $bottom $to $top
      }
    }
    $new setPlacementStatus $status
  }

  # Vias of the net that the gap would leave hanging
  set removed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] ne $tap_layer} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}

proc add_stub {net x0 y0 x1 y1} {
  global tap_layer
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $tap_layer] $x0 $y0 $x1 $y1 STRIPE
}

proc build_taps {} {
  global tap_layer tap_width tap_spacing
  set die [[ord::get_db_block] getDieArea]
  set half [expr {[dbu $tap_width] / 2}]
  set gap [expr {$half + [dbu $tap_spacing]}]

  # Outermost straps at each edge, as {yMin yMax}
  foreach net {VDD VSS} {
    set straps [lsort -unique [lmap box [supply_boxes $net $tap_layer 1] {list [$box yMin] [$box yMax]}]]
    set straps [lsort -integer -index 0 $straps]
    set south($net) [lindex $straps 0]
    set north($net) [lindex $straps end]
  }
  if {[lindex $south(VSS) 0] >= [lindex $south(VDD) 0] || [lindex $north(VSS) 0] <= [lindex $north(VDD) 0]} {
    error "taps: the outermost $tap_layer straps are not VSS at both edges"
  }

  set removed 0
  foreach edge {south north} {
    set vss [set ${edge}(VSS)]
    set vdd [set ${edge}(VDD)]
    foreach share {1 3 5} {
      set x [expr {[$die xMin] + [$die dx] * $share / 6}]
      set power [strap_below VDD $x [lindex $vdd 0]]
      set ground [strap_below VSS $x [lindex $vss 0]]
      if {abs($power - $ground) < $half + $gap} {
        error "taps: VDD and VSS taps near x [um $x] are [um [expr {abs($power - $ground)}]] um apart"
      }
      incr removed [cut_strap VSS $vss [expr {$power - $gap}] [expr {$power + $gap}]]
      if {$edge eq "south"} {
        add_stub VDD [expr {$power - $half}] [$die yMin] [expr {$power + $half}] [lindex $vdd 1]
        add_stub VSS [expr {$ground - $half}] [$die yMin] [expr {$ground + $half}] [lindex $vss 1]
      } else {
        add_stub VDD [expr {$power - $half}] [lindex $vdd 0] [expr {$power + $half}] [$die yMax]
        add_stub VSS [expr {$ground - $half}] [lindex $vss 0] [expr {$ground + $half}] [$die yMax]
      }
      puts [format "taps: %s edge, VDD at x %.2f um, VSS at x %.2f um, gap in VSS from %.2f to %.2f um" \
        $edge [um $power] [um $ground] [um [expr {$power - $gap}]] [um [expr {$power + $gap}]]]
    }
  }
  puts "taps: $removed vias of VSS taken out of the gaps"
}

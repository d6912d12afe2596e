# Partition floorplan from its data flow
#
# Lanes, tokens, swap and control enter on the north edge, at its west end, where the top's street
# is free of the top's own SRAMs. The four history RAMs stack in the east half, engine 0 at the
# south. Each faces its pins north into a band of its own, which opens to both sides, because a 2P
# RAM has 372 signal pins and two facing into one channel overflowed its mouth. Each heads RAM sits
# near the west edge at the height of its engine's history, pins up, so the head loop stays in its
# engine's logic.

# SRAMs of each engine by name: the history RAMs and the heads RAM of g_engine[e]
proc engine_srams {} {
  set rams {}
  foreach {kind pattern} {history RM_IHPSG13_2P_256x32* heads RM_IHPSG13_2P_512x16*} {
    foreach inst [instances_of $pattern] {
      regexp {g_engine\\?\[(\d+)} [$inst getName] -> engine
      dict lappend rams "$engine $kind" $inst
    }
  }
  return $rams
}

proc master_size {pattern} {
  foreach inst [instances_of $pattern] {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
  }
}

# Outline from the core area and the die plan. With partitions of W x H, the top is
# (2W + spine + 2 edge_x) x (2H + street + 2 edge_y), so its aspect ratio fixes W for each H, and
# H is the least height whose core holds the SRAMs and the cells at the target utilization.
proc outline {} {
  global utilization growth core_margin history_band_min
  global die_aspect street spine edge_x edge_y
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set needed [expr {$sram_area + $cell_area * $growth / $utilization}]
  lassign [master_size RM_IHPSG13_2P_256x32*] history_width history_height
  set stack [expr {4 * ($history_height + $history_band_min) + 2 * $core_margin}]

  set low $stack
  set high 5000.0
  while {$high - $low > 0.01} {
    set height [expr {($low + $high) / 2}]
    set width [expr {($die_aspect * (2 * $height + $street + 2 * $edge_y) - $spine - 2 * $edge_x) / 2}]
    if {($width - 2 * $core_margin) * ($height - 2 * $core_margin) >= $needed} {
      set high $height
    } else {
      set low $height
    }
  }
  set row 3.78
  set site 0.48
  set core_height [expr {ceil(($high - 2 * $core_margin) / $row) * $row}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set width [expr {($die_aspect * (2 * $die_height + $street + 2 * $edge_y) - $spine - 2 * $edge_x) / 2}]
  set core_width [expr {ceil(($width - 2 * $core_margin) / $site) * $site}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set free [expr {$core_width * $core_height - $sram_area}]
  puts [format "outline: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, %.1f%% of the free core at %.2f times the cells" \
    $cell_area $sram_area $die_width $die_height [expr {100 * $cell_area * $growth / $free}] $growth]
  initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}

# A placement blockage around a macro, clipped to the core
proc keep_out {x y width height} {
  global macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max([um [$core xMin]], $x - $macro_halo)}]
  set y0 [expr {max([um [$core yMin]], $y - $macro_halo)}]
  set x1 [expr {min([um [$core xMax]], $x + $width + $macro_halo)}]
  set y1 [expr {min([um [$core yMax]], $y + $height + $macro_halo)}]
  keep_out_region [list $x0 $y0 $x1 $y1]
}

proc place_ram {inst x y orientation} {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  keep_out $x $y [um [$master getWidth]] [um [$master getHeight]]
}

proc place_macros {} {
  global macro_halo east_column
  set core [[ord::get_db_block] getCoreArea]
  set south [um [$core yMin]]
  set west [um [$core xMin]]
  set rams [engine_srams]
  lassign [master_size RM_IHPSG13_2P_256x32*] history_width history_height
  set history_x [expr {floor(([um [$core xMax]] - $east_column - $history_width) / 0.48) * 0.48}]
  set band [expr {([um [$core dy]] - 4 * $history_height) / 4}]

  # Pins of a macro lie on its south edge, so MX faces them north.
  set y $south
  set engines [lsort -integer -unique [lmap key [dict keys $rams] {lindex $key 0}]]
  foreach engine $engines {
    set heads [lindex [dict get $rams "$engine heads"] 0]
    place_ram $heads [expr {$west + $macro_halo}] $y MX
    foreach kind {even odd} {
      foreach inst [dict get $rams "$engine history"] {
        if {[string match *_$kind* [$inst getName]]} {
          place_ram $inst $history_x $y MX
        }
      }
      set y [expr {$y + $history_height + $band}]

    }
  }
}

# Which group a pin belongs to, and its engine for sliced lane and token buses
proc pin_group {bterm widths} {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  if {[string match {job_*} $base] || [string match {tok_*} $base]} {
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    set slice [expr {[dict get $widths $base] / 2}]
    return [expr {$bit < $slice ? "engine0" : "engine1"}]
  }
  if {[string match {swap_*} $base]} {
    return swap
  }
  return control
}

proc place_io {} {
  global pin_layers pin_span pin_order
  set block [ord::get_db_block]
  set widths {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
      dict set widths $base [expr {$bit + 1}]
    }
  }
  set ordered {}
  foreach group $pin_order {
    set members {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[pin_group $bterm $widths] eq $group} {
        lappend members [$bterm getName]
      }
    }
    lappend ordered {*}[lsort -dictionary $members]
  }

  # Every track of the span, the layers taking turns, so each layer has a pin every other track
  set die [$block getDieArea]
  set top [um [$die yMax]]
  lassign $pin_span start end
  set step [expr {max(0.48, floor(($end - $start) / [llength $ordered] / 0.48) * 0.48)}]
  set x [expr {floor($start / 0.48) * 0.48}]
  set turn 0
  foreach name $ordered {
    set layer [lindex $pin_layers [expr {$turn % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $top] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $step}]
    incr turn
  }
  puts "pins: [llength $ordered] on the north edge from $start um, every $step um"
}

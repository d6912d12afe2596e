# Partition floorplan from its data flow
#
# Lanes, tokens, swap and control enter on the north edge, at its west end, where the top's street
# is free of the top's own SRAMs. The four history RAMs are too long for two to share a row, so they
# stack against the east edge in facing pairs: each engine's even and odd RAMs face their pins into
# a channel that holds its history reads and opens to the west. Engine 0's pair sits at the south
# edge and engine 1's on top of it, back to back. The heads RAMs sit at the channels' mouths with
# their pins up, so the head loop stays in one logic area. The west column and the north band are
# logic from the south edge to the pins.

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

proc outline {} {
  global die_width utilization growth core_margin history_channel north_band_min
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
  lassign [master_size RM_IHPSG13_2P_256x32*] history_width history_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set stack [expr {4 * $history_height + 2 * $history_channel + $north_band_min}]
  set needed [expr {($sram_area + $cell_area * $growth / $utilization) / $core_width}]
  set core_height [expr {max($stack, $needed)}]
  set row 3.78
  set core_height [expr {ceil($core_height / $row) * $row}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um, stack needs %.1f" \
    $cell_area $sram_area $core_width $core_height $stack]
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
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

proc place_ram {inst x y orientation} {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  keep_out $x $y [um [$master getWidth]] [um [$master getHeight]]
}

proc place_macros {} {
  global history_channel macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set south [um [$core yMin]]
  set rams [engine_srams]
  lassign [master_size RM_IHPSG13_2P_256x32*] history_width history_height
  lassign [master_size RM_IHPSG13_2P_512x16*] heads_width heads_height
  set history_x [expr {floor(([um [$core xMax]] - $history_width) / 0.48) * 0.48}]
  set heads_x [expr {floor(($history_x - 2 * $macro_halo - $heads_width) / 0.48) * 0.48}]

  # Pins of a macro lie on its south edge, so MX faces them north and R0 south.
  set y $south
  set engines [lsort -integer -unique [lmap key [dict keys $rams] {lindex $key 0}]]
  foreach engine $engines {
    set history [dict get $rams "$engine history"]
    lassign $history even odd
    foreach inst $history {
      if {[string match *even* [$inst getName]]} {
        set even $inst
      } elseif {[string match *odd* [$inst getName]]} {
        set odd $inst
      }
    }
    set heads [lindex [dict get $rams "$engine heads"] 0]
    place_ram $even $history_x $y MX
    place_ram $heads $heads_x $y MX
    set y [expr {$y + $history_height + $history_channel}]
    place_ram $odd $history_x $y R0
    set y [expr {$y + $history_height}]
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

# Top floorplan from its data flow
#
# The street across the middle holds the top's logic from west to east: the input register and the
# dispatcher with the park between the tunnel-state and descriptor RAMs, then the lane registers
# at the partitions' pins, the swap unit under the AXI spine, and at the east end the staging RAMs
# with the output merger between them. Partitions 0 and 2 sit north of the street and 1 and 3
# south of it, each with its pin edge toward the street and its pins toward the middle of the die,
# where the spines are.

proc partition_index {inst} {
  regexp {u_part(\d+)} [$inst getName] -> index
  return $index
}

proc outline {} {
  global street spine edge_x edge_y core_margin
  set part [lindex [instances_of lzs_part] 0]
  set width [um [[$part getMaster] getWidth]]
  set height [um [[$part getMaster] getHeight]]
  set die_width [expr {2 * $width + $spine + 2 * $edge_x}]
  set die_height [expr {2 * $height + $street + 2 * $edge_y}]
  puts [format "outline: die %.1f x %.1f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
  initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}

proc snap {value} {
  expr {round($value / 0.48) * 0.48}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc place_macros {} {
  global street spine edge_x edge_y macro_halo spine_opening
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [um [$die xMax]]

  # Partitions: column k / 2 from the west, row north for even k. Mirrored about x to face south,
  # and about y in the west column to bring their pins to the middle.
  foreach part [instances_of lzs_part] {
    set index [partition_index $part]
    set width [um [[$part getMaster] getWidth]]
    set height [um [[$part getMaster] getHeight]]
    set east [expr {$index >= 2}]
    set north [expr {$index % 2 == 0}]
    set x [snap [expr {$east ? $edge_x + $width + $spine : $edge_x}]]
    set y [expr {$north ? $edge_y + $height + $street : $edge_y}]
    set orientation [dict get {00 MY 01 R180 10 R0 11 MX} "$east$north"]
    place_fixed $part $x $y $orientation
  }
  set street_south [expr {$edge_y + $height}]
  set street_north [expr {$street_south + $street}]
  set spine_west [expr {$edge_x + $width}]
  set spine_east [expr {$spine_west + $spine}]
  set core_west [um [[$block getCoreArea] xMin]]
  set core_east [um [[$block getCoreArea] xMax]]

  # Dispatcher RAMs at the west end of the street, against the partitions' edges, facing each other
  foreach inst [instances_of RM_IHPSG13_1P_512x64*] {
    place_fixed $inst [snap $core_west] $street_south MX
    keep_out_region [list $core_west $street_south [expr {$core_west + [um [[$inst getMaster] getWidth]] + $macro_halo}] \
      [expr {$street_south + [um [[$inst getMaster] getHeight]] + $macro_halo}]]
  }
  foreach inst [instances_of RM_IHPSG13_1P_256x64*] {
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {floor(($street_north - $height) / 0.42) * 0.42}]
    place_fixed $inst [snap $core_west] $y R0
    keep_out_region [list $core_west [expr {$y - $macro_halo}] \
      [expr {$core_west + [um [[$inst getMaster] getWidth]] + $macro_halo}] $street_north]
  }

  # Staging RAMs stacked at the east end, clear of the partitions' pins, each facing its pins into
  # the channel between them, where the swap unit's staging port and the output merger sit
  set staging [instances_of RM_IHPSG13_2P_512x32*]
  foreach inst $staging orientation {MX R0} {
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set x [expr {floor(($core_east - $width) / 0.48) * 0.48}]
    if {$orientation eq "MX"} {
      set y [expr {$street_south + $macro_halo}]
    } else {
      set y [expr {floor(($street_north - $macro_halo - $height) / 0.42) * 0.42}]
    }
    place_fixed $inst $x $y $orientation
    keep_out_region [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {min($core_east, $x + $width + $macro_halo)}] [expr {$y + $height + $macro_halo}]]
  }

  # Street logic that the placer spread into the spines sent its nets back along them, and global
  # routing overflowed there (16,600 of 17,900 in one run). Soft blockages keep logic out but let
  # repair buffers in. The ends at the die edge stay open for the port buffers.
  set die_height [um [$die yMax]]
  foreach {south north} [list [expr {$edge_y + $spine_opening}] $street_south \
    $street_north [expr {$die_height - $edge_y - $spine_opening}]] {
    create_blockage -region [list $spine_west $south $spine_east $north] -soft
  }
}

# The open span of a channel between two macros stacked in one column
proc channel_between {lower upper} {
  global macro_halo
  list [expr {[um [[$lower getBBox] yMax]] + $macro_halo}] [expr {[um [[$upper getBBox] yMin]] - $macro_halo}]
}

# Pins spread evenly about the middle of a span of one edge, on tracks. The layers share each
# place, so a place holds as many pins as there are layers.
proc spread_pins {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} return
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  set places [expr {($count + [llength $layers] - 1) / [llength $layers]}]
  set step [expr {max(1, int(($to - $from) / $places / $pitch)) * $pitch}]
  set first [expr {ceil(($from + $to - ($places - 1) * $step) / 2 / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set place [expr {$first + ($index / [llength $layers]) * $step}]
    switch $edge {
      north { set location [list $place [um [$die yMax]]] }
      south { set location [list $place [um [$die yMin]]] }
      west { set location [list [um [$die xMin]] $place] }
      east { set location [list [um [$die xMax]] $place] }
    }
    set size [expr {$edge in {north south} ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from $first um, every $step um on [llength $layers] layers"
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_io {} {
  global street spine edge_x edge_y pin_layers_vertical pin_layers_horizontal axi_overhang
  set part [lindex [instances_of lzs_part] 0]
  set width [um [[$part getMaster] getWidth]]
  set height [um [[$part getMaster] getHeight]]
  set street_south [expr {$edge_y + $height}]
  set street_north [expr {$street_south + $street}]
  set spine_west [expr {$edge_x + $width}]
  set spine_east [expr {$spine_west + $spine}]

  # Jobs come in on the west edge into the dispatcher's channel, and leave on the east edge from the
  # channel between the staging RAMs
  lassign [channel_between [instances_of RM_IHPSG13_1P_512x64*] [instances_of RM_IHPSG13_1P_256x64*]] south north
  spread_pins [ports_like {in_*}] west $south $north $pin_layers_horizontal
  lassign [instances_of RM_IHPSG13_2P_512x32*] lower upper
  if {[[$lower getBBox] yMin] > [[$upper getBBox] yMin]} {
    lassign [list $upper $lower] lower upper
  }
  lassign [channel_between $lower $upper] south north
  spread_pins [ports_like {out_*}] east $south $north $pin_layers_horizontal

  # AXI down the spine between partitions 0 and 2, ring, scan, clocks and resets up the one below
  spread_pins [ports_like {axi_*}] north [expr {$spine_west - $axi_overhang}] [expr {$spine_east + $axi_overhang}] $pin_layers_vertical
  set test [ports_like {ring_* scan_* clk rst_n ring_clk ring_rst_n}]
  spread_pins $test south [expr {$spine_west + 5.0}] [expr {$spine_east - 5.0}] $pin_layers_vertical
}

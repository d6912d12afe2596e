# Top grid: rails on Metal1, straps on TopMetal1 and TopMetal2, Metal5 over the SRAMs
#
# Current from the taps on the north and south edges runs north to south on TopMetal1 and spreads
# east to west on TopMetal2, which joins every partition's TopMetal1 supply pins. The top's own
# TopMetal1 straps run over the partitions too, in the gaps between their pins, so that each rail
# keeps its share of TopMetal1 there.

# TopMetal1 pin shapes of the partitions, as x intervals in the top's coordinates
proc block_strap_spans {} {
  set spans {}
  set tech [ord::get_db_tech]
  foreach inst [instances_of lzs_part] {
    set master [$inst getMaster]
    set width [$master getWidth]
    set x0 [[$inst getBBox] xMin]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          if {$mirrored} {
            lappend spans [list [expr {$x0 + $width - [$box xMax]}] [expr {$x0 + $width - [$box xMin]}]]
          } else {
            lappend spans [list [expr {$x0 + [$box xMin]}] [expr {$x0 + [$box xMax]}]]
          }
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# The strap offset that keeps the top's straps furthest from the partitions' pins. Straps of both
# rails alternate every half pitch, so the offset repeats every half pitch. Where a partition's
# grid moved a strap off its pitch, the grid generator cuts the top's strap around that pin.
proc strap_offset {width pitch} {
  set spans [block_strap_spans]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set half [dbu [expr {$pitch / 2}]]
  set width [dbu $width]
  set best ""
  for {set center 0} {$center < $half} {incr center 10} {
    set clearance ""
    foreach span $spans {
      lassign $span x0 x1
      set middle [expr {($x0 + $x1) / 2}]
      set nearest [expr {$core_x + $center + round(double($middle - $core_x - $center) / $half) * $half}]
      set gap [expr {max($x0 - ($nearest + $width / 2), ($nearest - $width / 2) - $x1)}]
      if {$clearance eq "" || $gap < $clearance} {
        set clearance $gap
      }
    }
    if {$best eq "" || $clearance > [lindex $best 1]} {
      set best [list $center $clearance]
    }
  }
  lassign $best center clearance
  puts [format "grid: TopMetal1 straps %.2f um wide at %.2f um from the core's edge, %.2f um clear of the partitions' pins" \
    [um $width] [um $center] [um $clearance]]
  if {$clearance < [dbu $::strap_clearance]} {
    puts "grid: straps that come nearer a partition's pin than [um [dbu $::strap_clearance]] um are cut there"
  }
  return [um $center]
}

define_pdn_grid -name core -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $top_strap_width}] -offset [strap_offset $top_strap_width $strap_pitch]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
# Vias from the rails to TopMetal1 are kept to a few columns. Stacks as wide as the 12.5 um straps,
# on every row, closed Metal2 and Metal4 under a fifth of the die and overflowed the AXI spine.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name srams -macro -cells $macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

define_pdn_grid -name partitions -macro -cells lzs_part -halo 0.0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

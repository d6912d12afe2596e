# Floorplan and scan targets of a placed level: utilization, keep-outs, pin sides, macro
# orientation, chains and routing layers. Every failed item is printed, and the run exits 1.
source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$level.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc verdict {ok item text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $text"
  if {!$ok} {
    incr failures
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Cells, macros and blocks
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Utilization: cell area over the core less the macros
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {$cell_area / $free}]
if {[info exists utilization_limit]} {
  verdict [expr {$utilization <= $utilization_limit}] utilization \
    [format "%.1f%% of %.0f um2 (limit %.0f%% after routing)" [expr {100 * $utilization}] $free [expr {100 * $utilization_limit}]]
} else {
  puts [format "INFO utilization: %.1f%% of %.0f um2" [expr {100 * $utilization}] $free]
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_halo + 0.01}]
  set y0 [expr {$y0 - $macro_halo + 0.01}]
  set x1 [expr {$x1 + $macro_halo - 0.01}]
  set y1 [expr {$y1 + $macro_halo - 0.01}]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] a0 b0 a1 b1
    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro"

# Macro orientation: no turns, and the pin edge of every SRAM open to the core. A block's pins lie
# on its north edge, an SRAM's on its south edge, before orientation.
proc pin_edge {inst} {
  set south [expr {![[$inst getMaster] isBlock] || [string match RM_* [[$inst getMaster] getName]]}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  expr {$south != $flipped ? "south" : "north"}
}
set turned 0
set closed {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    incr turned
  }
  if {![string match RM_* [[$macro getMaster] getName]]} continue
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set edge [pin_edge $macro]
  set face [expr {$edge eq "south" ? [list $x0 [expr {$y0 - $macro_halo}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + $macro_halo}]]}]
  lassign $face f0 g0 f1 g1
  set open [expr {$g0 >= $core_y0 - 0.01 && $g1 <= $core_y1 + 0.01}]
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [box_um [$other getBBox]] a0 b0 a1 b1
    if {$a1 > $f0 && $a0 < $f1 && $b1 > $g0 && $b0 < $g1} {
      set open 0
    }
  }
  if {!$open} {
    lappend closed [$macro getName]
  }
}
verdict [expr {$turned == 0}] orientation "$turned macros turned by 90 degrees"
verdict [expr {[llength $closed] == 0}] pin-edges "SRAMs whose pin edge faces no logic: [llength $closed] [lrange $closed 0 3]"

# RAM strips: two that overlap in x close a vertical path where the gap between them is a narrow
# channel, and two SRAMs longer than half the core never share a row.
set narrow {}
set shared {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    if {![string match RM_* [[$a getMaster] getName]] || ![string match RM_* [[$b getMaster] getName]]} continue
    lassign [box_um [$a getBBox]] a0 b0 a1 b1
    lassign [box_um [$b getBBox]] c0 d0 c1 d1
    set gap [expr {max($d0 - $b1, $b0 - $d1)}]
    if {$a1 > $c0 && $a0 < $c1 && $gap > 0.01 && $gap < 2 * $macro_halo} {
      lappend narrow "[$a getName]/[$b getName]"
    }
    set half [expr {($core_x1 - $core_x0) / 2}]
    if {$b1 > $d0 && $b0 < $d1 && $a1 - $a0 > $half && $c1 - $c0 > $half} {
      lappend shared "[$a getName]/[$b getName]"
    }
  }
}
verdict [expr {[llength $narrow] == 0}] strips "[llength $narrow] SRAM pairs with a channel under [expr {2 * $macro_halo}] um between them"
verdict [expr {[llength $shared] == 0}] rows "[llength $shared] pairs of long SRAMs in one row"

# Pin sides. The rules may name the spine and the street, found from the partitions' places.
set columns {}
set rows {}
foreach macro $macros {
  if {[string match RM_* [[$macro getMaster] getName]]} continue
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  lappend columns $x0 $x1
  lappend rows $y0 $y1
}
if {[llength $columns]} {
  set columns [lsort -real -unique $columns]
  set rows [lsort -real -unique $rows]
  set spine_west [lindex $columns 1]
  set spine_east [lindex $columns 2]
  set street_south [lindex $rows 1]
  set street_north [lindex $rows 2]
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name:unplaced"
    continue
  }
  lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [expr {$y1 >= $die_y1 - 0.01 ? "north" : $y0 <= $die_y0 + 0.01 ? "south" : $x0 <= $die_x0 + 0.01 ? "west" : "east"}]
  set wanted ""
  foreach {patterns edge from to} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted [list $edge $from $to]
        break
      }
    }
    if {$wanted ne ""} break
  }
  lassign $wanted edge from to
  set from [expr $from]
  set to [expr $to]
  set along [expr {$edge in {north south} ? $x : $y}]
  if {$side ne $edge || $along < $from || $along > $to} {
    lappend misplaced "$name:$side"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides "[llength $misplaced] of $signal_pins pins off their edge or span [lrange $misplaced 0 5]"

# Plain channels between blocks and the die edge. A side of a block faces the edge when no other
# block lies beyond it across its span; the street and the spines lie between blocks.
if {[info exists channel_limit]} {
  set hardened {}
  foreach macro $macros {
    if {[[$macro getMaster] isBlock] && ![string match RM_* [[$macro getMaster] getName]]} {
      lappend hardened $macro
    }
  }
  set wide {}
  set edges 0
  set widest 0.0
  foreach part $hardened {
    lassign [box_um [$part getBBox]] x0 y0 x1 y1
    foreach {side gap} [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]] {
      set outer 1
      foreach other $hardened {
        if {$other eq $part} continue
        lassign [box_um [$other getBBox]] a0 b0 a1 b1
        set across_x [expr {$a1 > $x0 && $a0 < $x1}]
        set across_y [expr {$b1 > $y0 && $b0 < $y1}]
        switch $side {
          west { set beyond [expr {$across_y && $a1 <= $x0}] }
          east { set beyond [expr {$across_y && $a0 >= $x1}] }
          south { set beyond [expr {$across_x && $b1 <= $y0}] }
          north { set beyond [expr {$across_x && $b0 >= $y1}] }
        }
        if {$beyond} {
          set outer 0
        }
      }
      if {!$outer} continue
      incr edges
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit} {
        lappend wide "[$part getName]:$side:[format %.1f $gap]"
      }
    }
  }
  verdict [expr {$edges > 0 && [llength $wide] == 0}] channels \
    "[llength $wide] of $edges edge channels over $channel_limit um, widest [format %.1f $widest] um [lrange $wide 0 3]"
}

# Scan: every flop a scan flop on scan_en, and the chains from scan_in to scan_out. Buffers, delay
# cells, inverters and lockup latches pass a signal on, so both searches look through them.
proc passes_on {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_inv_* $name]
    || [string match sg13g2_dllrq_* $name]}
}

# The net that drives this one through buffers and inverters, and whether it arrives inverted
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![passes_on $driver]} {
      break
    }
    set master [[$driver getMaster] getName]
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$driver findITerm [expr {[string match *dllrq* $master] ? "D" : "A"}]] getNet]
  }
  list $net $inverted
}

proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[passes_on $inst] && [[$iterm getMTerm] getName] in {A D}} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [$out getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

set enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    incr plain
  }
  if {![string match sg13g2_sdf* $name]} continue
  incr flops
  if {[source_net [[$inst findITerm SCE] getNet]] ne [list $enable 0]} {
    incr loose
  }
}
verdict [expr {$plain == 0 && $loose == 0}] scan-flops "$flops scan flops, $plain plain flops, $loose scan enables off scan_en"

set lengths {}
set indexes {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lappend indexes $index
  set length 0
  set seen {}
  set flop [next_scan_flop [$bterm getNet]]
  while {$flop ne "" && [$flop getName] ni $seen} {
    lappend seen [$flop getName]
    incr length
    set flop [next_scan_flop [[$flop findITerm Q] getNet]]
  }
  lappend lengths $length
}
set stitched [llength [lsearch -all -not -exact $lengths 0]]

# At the top, a full chain c runs on through segment c mod 8 of a partition, whose lengths the
# partition's chain file gives.
if {[info exists ::env(FLOW_PART_CHAINS)] && $chain_sinks eq "lockup"} {
  if {![file exists $::env(FLOW_PART_CHAINS)]} {
    puts "FAIL chains: $::env(FLOW_PART_CHAINS) is missing"
    exit 1
  }
  set segments {}
  set source [open $::env(FLOW_PART_CHAINS)]
  foreach line [split [read $source] \n] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> chain length]} {
      dict set segments $chain $length
    }
  }
  close $source
  set full {}
  foreach length $lengths chain $indexes {
    lappend full [expr {$length + [dict get $segments [expr {$chain % [dict size $segments]}]]}]
  }
  set lengths $full
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
verdict [expr {$stitched == $chains && $longest <= 1.1 * max($shortest, 1)}] chains \
  "$stitched of $chains chains stitched, lengths $shortest to $longest"

# Supply: no strap of the level touches a block's supply pin of the other net
proc block_supply_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_* [$master getName]]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set orientation [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          if {$orientation in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orientation in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
            [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
        }
      }
    }
  }
  return $pins
}
set pins [block_supply_pins $block]
if {[llength $pins]} {
  set shorts 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        foreach pin $pins {
          lassign $pin name pin_layer x0 y0 x1 y1
          if {$name ne $net && $layer eq $pin_layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr shorts
          }
        }
      }
    }
  }
  verdict [expr {$shorts == 0}] supply-pins "$shorts straps over a block's supply pin of the other net"
}

# Routing layers: signal pins at or below the level's top signal layer, supply pins on its grid
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0 && [lindex $signal_layers end] eq $top_signal_layer}] layers \
  "signals on [join $signal_layers -], $high pins above $top_signal_layer"

puts "[expr {$failures ? {FAIL} : {PASS}}] floorplan check of $level: $failures items failed"
exit [expr {$failures ? 1 : 0}]

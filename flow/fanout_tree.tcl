# Buffer trees for the nets of more than a thousand sinks that are not clocks
#
# The electrical repair buffers such a net for slew and load only, and strings its buffers one after
# another (scan_en reached the last flops through 40 of them). Here the sinks are split by location into
# groups of at most the fanout limit, each group gets a buffer at its centre, and the buffers are
# grouped again until the driver's own load fits the limit. Sinks on hardened blocks stay on the
# driver's net, since each of them heads a tree of its own.

proc fanout_tree_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split items {x y payload} into groups of at most $size, halving across the longer side
proc fanout_tree_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  return [concat [fanout_tree_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [fanout_tree_groups [lrange $sorted $first end] $size]]
}

# A buffer and the net it drives must not share a name: parasitics files name both in one map, and a
# reader then finds no wires for the net.
proc fanout_tree_net {net fanout buffers report} {
  set block [ord::get_db_block]
  set base [string map {[ _ ] _ . _ / _} [$net getName]]
  set items {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr direct
      continue
    }
    lappend items [list {*}[fanout_tree_position $iterm] $iterm]
  }
  puts $report "[$net getName]: [expr {[llength $items] + $direct}] sinks, $direct on blocks"

  set level 0
  while {[llength $items] > $fanout - $direct} {
    set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    set next {}
    set loads {}
    set index 0
    foreach group [fanout_tree_groups $items $fanout] {
      set buffer [odb::dbInst_create $block $master ${base}_tree_${level}_$index]
      set branch [odb::dbNet_create $block ${base}_branch_${level}_$index]
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach item $group {
        set load [lindex $item 2]
        if {[$load getNet] ne "NULL"} {
          $load disconnect
        }
        $load connect $branch
      }
      [$buffer findITerm X] connect $branch
      lappend next [list $x $y [$buffer findITerm A]]
      lappend loads [llength $group]
      incr index
    }
    puts $report [format "  level %d: %d x %s, fanout %d to %d" $level [llength $next] [$master getName] \
      [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
    set items $next
    incr level
  }
  # A cell that drives a tree gets the largest buffer beside it, since the tree's top branches cross
  # the level. A port gets its own buffer later.
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [llength $items] > 1} {
    set master [[ord::get_db] findMaster [lindex $buffers end]]
    set buffer [odb::dbInst_create $block $master ${base}_tree_root]
    set branch [odb::dbNet_create $block ${base}_branch_root]
    lassign [fanout_tree_position $driver] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set net $branch
    puts $report "  root: [$master getName] beside [[$driver getInst] getName]"
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  puts $report "  driver net: [llength $items] tree inputs and $direct block pins"
}

# Nets of at least $min_sinks sinks, other than clocks and ties, read before the timing-driven placement
# buffers them: the driver (a port, or an instance and its output pin) and the sinks' pins
proc fanout_tree_roots {min_sinks} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $min_sinks} continue
    set root {}
    set sinks {}
    set skip 0
    foreach bterm [$net getBTerms] {
      set root [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set root [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set skip [string match *tie* [$master getName]]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set skip 1
      } else {
        lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      if {$skip} break
    }
    if {!$skip && [llength $root]} {
      lappend found [list $root $sinks]
    }
  }
  return $found
}

proc fanout_tree_root_net {root} {
  set block [ord::get_db_block]
  if {[lindex $root 0] eq "port"} {
    return [[$block findBTerm [lindex $root 1]] getNet]
  }
  return [[[$block findInst [lindex $root 1]] findITerm [lindex $root 2]] getNet]
}

# Buffers and inverters between the root's net and its own sinks
proc fanout_tree_cone {net sinks} {
  foreach sink $sinks {
    set own($sink) 1
  }
  set cells {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists own([$inst getName]/[[$iterm getMTerm] getName])]} continue
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        error "fanout tree: [$inst getName] ($master) stands between [$net getName] and its sinks"
      }
      lappend cells $inst
      lappend pending [fanout_tree_output $inst]
    }
  }
  return $cells
}

proc fanout_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The root's net with its own sinks again: the buffers and inverter pairs that placement put between
# them are taken out.
proc fanout_tree_unbuffer {root sinks} {
  set block [ord::get_db_block]
  set net [fanout_tree_root_net $root]
  foreach inst [fanout_tree_cone $net $sinks] {
    set driven [fanout_tree_output $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $driven
  }
  foreach sink $sinks {
    set cut [string last / $sink]
    set iterm [[$block findInst [string range $sink 0 [expr {$cut - 1}]]] findITerm [string range $sink [expr {$cut + 1}] end]]
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] != [llength $sinks] + 1} {
    error "fanout tree: [$net getName] has [llength [$net getITerms]] pins after the buffers came out"
  }
  return $net
}

# The trees are kept as they stand through the repairs that follow. The electrical repair may still
# buffer the leaves' nets ("leaves" open), where the router's noise estimate wants sharper edges at reset
# pins in the sparse street. Timing repair would size cells that no constraint times for area alone,
# and scan_en is held constant in the functional mode it repairs, so there the whole tree is kept.
proc fanout_tree_protect {root sinks {leaves kept}} {
  set net [fanout_tree_root_net $root]
  $net setDoNotTouch 1
  set cells [fanout_tree_cone $net $sinks]
  foreach inst $cells {
    $inst setDoNotTouch 1
    if {$leaves eq "kept" || ![string match *_tree_0_* [$inst getName]]} {
      [fanout_tree_output $inst] setDoNotTouch 1
    }
  }
  return [llength $cells]
}

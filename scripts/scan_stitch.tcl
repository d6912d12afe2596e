# Scan chains by location, after a first global placement
#
# The scan flops are put in one serpentine order over the level, in bands of rows, and cut into as
# many pieces as there are chains, so that no two chains differ by more than one flop. Each piece
# then goes to the chain whose ports lie nearest its two ends, in whichever direction is shorter.
# A chain starts at its scan_in port. It ends at its scan_out port, or where the level already
# wires scan_in to a lockup latch, at that latch's D input, which then takes the last flop. Both
# ends are flops of the core clock, named by its root.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A synchronizer's first stage may take a metastable value, so no chain ends on one.
proc synchronizer_first {inst} {
  string match {*_sync.first\[*} [$inst getName]
}

# The port or cell at the root of a flop's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# The ports of a chain are timed on the core clock in the functional modes, so both ends of every
# chain are core flops: the first one of the piece moves to its head, and the last one that is
# no synchronizer's first stage to its tail.
proc settle_ends {members root} {
  set core [lmap flop $members {expr {[clock_root $flop] eq $root}}]
  set first [lsearch -exact $core 1]
  if {$first > 0} {
    set flop [lindex $members $first]
    set members [linsert [lreplace $members $first $first] 0 $flop]
    set core [linsert [lreplace $core $first $first] 0 1]
  }
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && (![lindex $core $last] || [synchronizer_first [lindex $members $last]])} {
    incr last -1
  }
  if {$last < [llength $members] - 1} {
    set flop [lindex $members $last]
    set members [linsert [lreplace $members $last $last] end $flop]
  }
  return $members
}

# Where chain c starts and ends: the scan_in net, and the sink that takes the last flop's Q, which
# is the scan_out port or the lockup latch that the level wires to scan_in
proc chain_ports {count sinks} {
  set block [ord::get_db_block]
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    set sink ""
    if {$sinks eq "lockup"} {
      # Placement may have buffered the port, so the latch is looked for behind buffers too, and
      # the chain starts on the latch's own input net.
      set nets [list $net]
      while {$sink eq "" && [llength $nets]} {
        set further {}
        foreach candidate $nets {
          foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_dllrq* $master] && [[$iterm getMTerm] getName] eq "D"} {
              set sink $iterm
              set net $candidate
              set place [center_of [$iterm getInst]]
              set target "[[$iterm getInst] getName]/D"
            } elseif {[string match sg13g2_buf_* $master]} {
              lappend further [[[$iterm getInst] findITerm X] getNet]
            }
          }
        }
        set nets $further
      }
    } else {
      set sink [$block findBTerm "scan_out\[$chain\]"]
      set place [center_of [lindex [$sink getBPins] 0]]
      set target [$sink getName]
    }
    if {$sink eq ""} {
      error "scan_stitch: no $sinks sink for scan_in\[$chain\]"
    }
    dict set ports $chain [list $net $sink [center_of [lindex [$input getBPins] 0]] $place $target]
  }
  return $ports
}

proc scan_stitch {count sinks root band report} {
  set block [ord::get_db_block]
  set band [dbu $band]
  set flops [scan_flops]
  set ports [chain_ports $count $sinks]

  # Serpentine order: bands from south to north, west to east in even bands
  set keyed {}
  foreach flop $flops {
    lassign [center_of $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Equal pieces, each to the free chain nearest its ends
  set pieces {}
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    lappend pieces [lrange $ordered $first $last]
  }
  set options {}
  set index 0
  foreach piece $pieces {
    set head [center_of [lindex $piece 0]]
    set tail [center_of [lindex $piece end]]
    dict for {chain entry} $ports {
      lassign $entry net sink start end
      lappend options [list [expr {[distance $start $head] + [distance $tail $end]}] $index $chain 0]
      lappend options [list [expr {[distance $start $tail] + [distance $head $end]}] $index $chain 1]
    }
    incr index
  }
  set taken_pieces {}
  set assigned {}
  foreach option [lsort -integer -index 0 $options] {
    lassign $option cost piece chain reversed
    if {$piece in $taken_pieces || [dict exists $assigned $chain]} continue
    lappend taken_pieces $piece
    set members [lindex $pieces $piece]
    if {$reversed} {
      set members [lreverse $members]
    }
    dict set assigned $chain $members
  }

  dict for {chain members} $assigned {
    dict set assigned $chain [settle_ends $members $root]
  }

  # Wire each chain: scan_in, SCD to the previous Q, and the sink to the last Q
  set file [open $report w]
  foreach chain [lsort -integer [dict keys $assigned]] {
    set members [dict get $assigned $chain]
    lassign [dict get $ports $chain] net sink start end target
    set previous $net
    foreach flop $members {
      set pin [$flop findITerm SCD]
      $pin disconnect
      $pin connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    $sink disconnect
    $sink connect $previous
    puts $file "chain $chain scan_in\[$chain\] $target length [llength $members]"
    foreach flop $members {
      puts $file "  [$flop getName]"
    }
  }
  close $file
  set lengths [lmap {chain members} $assigned {llength $members}]
  puts "scan_stitch: $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

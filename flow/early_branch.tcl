# Early clock branches for the SRAMs
#
# After the tree is built, each SRAM's clock pins get a buffer of their own beside the SRAM, fed
# from the net of the tree whose arrival lies nearest the flops' mean arrival less the lead. Nets
# nearer the SRAM win a tie, so the branch's own wire stays short.

# Latest arrival of a rising clock edge at a pin, in the library's time unit
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  sta::time_sta_ui $latest
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set time [rise_arrival $pin]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every net of the clock network with its arrival (at a load) and its driver's place: the nets
# that a clock reaches through buffers, gates, muxes and inverters left out of the search
proc clock_taps {root} {
  set block [ord::get_db_block]
  set taps {}
  set nets [list [$block findNet $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$pin eq "" && [$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver ne ""} {
      set place [center_of [$driver getInst]]
    } else {
      set place [center_of [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
    }
    if {$pin ne ""} {
      set time [rise_arrival $pin]
      if {$time ne ""} {
        lappend taps [list $net $time $place]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} continue
      if {[string match early_branch_* [[$iterm getInst] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $taps
}

# sram_clocks: {instance {{pin net} ...}}, as they were before the tree; lead in ns
proc hang_early {sram_clocks clock lead buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set target [expr {[mean_register_arrival $clock] - $lead}]
  set buffer_delay 0.15
  set delay_per_um 0.0006
  puts [format "early branch: registers of %s at %.3f ns on average, SRAM clock pins aimed at %.3f ns" \
    $clock [expr {$target + $lead}] $target]
  set taps {}
  set chosen {}
  set index 0
  dict for {name pins} $sram_clocks {
    set root [lindex $pins 0 1]
    if {![dict exists $taps $root]} {
      dict set taps $root [clock_taps $root]
    }
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    set best ""
    foreach tap [dict get $taps $root] {
      lassign $tap net time place
      set far [expr {(abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])) / 1000.0}]
      set arrival [expr {$time + $buffer_delay + $far * $delay_per_um}]
      set cost [expr {abs($arrival - $target) + $far * $delay_per_um}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival]
      }
    }
    lassign $best cost net arrival
    dict set chosen $name [list $net $here]

    set branch [odb::dbInst_create $block $master "early_branch_$index"]
    set branch_net [odb::dbNet_create $block "early_clock_$index"]
    incr index
    $branch setLocation [lindex $here 0] [lindex $here 1]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $branch_net
    foreach entry $pins {
      [$inst findITerm [lindex $entry 0]] connect $branch_net
    }
    puts [format "early branch: %s from %s, %.3f ns estimated" $name [$net getName] $arrival]
  }
  return $target
}

# A second pass with the first pass's error: where a branch missed its aim by over 0.1 ns, its
# buffer moves to the tap that the measured error points to.
proc trim_early {sram_clocks target} {
  set block [ord::get_db_block]
  set delay_per_um 0.0006
  estimate_parasitics -placement
  set index 0
  dict for {name pins} $sram_clocks {
    set branch [$block findInst "early_branch_$index"]
    incr index
    set input [$branch findITerm A]
    set net [$input getNet]
    set time [rise_arrival [get_pins "$name/[lindex $pins 0 0]"]]
    set error [expr {$time - $target}]
    if {abs($error) < 0.1} continue
    set here [center_of $branch]
    set own [rise_arrival [get_pins "[$branch getName]/A"]]
    set best ""
    foreach tap [clock_taps [lindex $pins 0 1]] {
      lassign $tap candidate arrival place
      set far [expr {(abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])) / 1000.0}]
      set cost [expr {abs($arrival + $far * $delay_per_um - ($own - $error)) + $far * $delay_per_um}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $candidate]
      }
    }
    $input disconnect
    $input connect [lindex $best 1]
    puts [format "early branch: %s %.3f ns off its aim, now from %s" $name $error [[lindex $best 1] getName]]
  }
}

# Arrival at each SRAM clock pin against the registers' mean, once the branches are built
proc report_early_branches {sram_clocks clock} {
  set mean [mean_register_arrival $clock]
  dict for {name pins} $sram_clocks {
    set time [rise_arrival [get_pins "$name/[lindex $pins 0 0]"]]
    puts [format "early branch: %s at %.3f ns, %.3f ns ahead of the registers' mean %.3f ns" $name $time [expr {$mean - $time}] $mean]
  }
}

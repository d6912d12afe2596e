# Hand-off views of a routed level at one corner: SPEF and Liberty, and at the slow corner the abstract LEF.
# One corner a session, so that each view keeps its own corner's delays.
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
set out $::env(FLOW_HANDOFF)
file mkdir $out
read_db $build/$level.odb
read_libs $corner

# Port drivers would name the slow library in every view
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Parasitics of the corner
# The nominal extraction comes from a session of its own (flow/handoff_extract.tcl). The slow corner
# takes 12% more capacitance and the fast corner 12% less, the spread of the kit's other rule sets,
# as the sign-off's maximum and minimum RC do. The scale goes into the SPEF's capacitance unit.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
set spef $out/${level}_$corner.spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $capacitance_scale($corner) PF/" $::env(FLOW_SPEF) > $spef
if {![regexp -line {^\*C_UNIT (\S+) PF} [exec head -c 4096 $spef] -> unit] || $unit != $capacitance_scale($corner)} {
  puts "handoff: $spef has no capacitance unit of $capacitance_scale($corner) pF"
  exit 1
}

# Liberty from the same parasitics
read_spef $spef
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# The partition leaves TopMetal1 open between its supply pins, as in the view the top is built on
if {$corner eq "slow" && [info exists tap_layer]} {
  source $flow_dir/taps.tcl
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $tap_layer]
  set notches {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach pin [tap_pins $net] {
      lassign $pin x0 y0 x1 y1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
      lappend notches $pin
    }
  }
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  if {$level eq "lzs_part"} {
    set source [open $out/$level.lef]
    set text [read $source]
    close $source
    set obstruction [string last "\n  OBS" $text]
    set rest [string range $text [expr {$obstruction + 1}] end]
    regsub {\n *LAYER TopMetal1 ;\n *RECT[^\n]*;} $rest {} rest
    set target [open $out/$level.lef w]
    puts -nonewline $target [string range $text 0 $obstruction]$rest
    close $target
  }
}

# The tap pins stay open in the tap layer's obstruction, with the kit's space around them on the
# sides that face the block. The rest of that layer is obstructed in slabs between the notches.
if {$corner eq "slow" && [info exists tap_layer]} {
  set die [$block getDieArea]
  set space [dbu $tap_spacing]
  set grown [lmap pin $notches {
    lassign $pin x0 y0 x1 y1
    list [expr {$x0 - $space}] [expr {$y0 == [$die yMin] ? $y0 : $y0 - $space}] \
      [expr {$x1 + $space}] [expr {$y1 == [$die yMax] ? $y1 : $y1 + $space}]
  }]
  set edges [list [$die xMin] [$die xMax]]
  foreach notch $grown {
    lappend edges [lindex $notch 0] [lindex $notch 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
    set bottom [$die yMin]
    set top [$die yMax]
    foreach notch $grown {
      lassign $notch x0 y0 x1 y1
      if {$x0 >= $to || $x1 <= $from} continue
      if {$y0 == [$die yMin]} {
        set bottom [expr {max($bottom, $y1)}]
      } else {
        set top [expr {min($top, $y0)}]
      }
    }
    if {[llength $slabs] && [lindex $slabs end 1] == $bottom && [lindex $slabs end 3] == $top} {
      lset slabs end 2 $to
    } else {
      lappend slabs [list $from $bottom $to $top]
    }
  }
  set rects [join [lmap slab $slabs {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $slab {um $value}]
  }] "\n"]

  set source [open $out/$level.lef]
  set text [read $source]
  close $source
  set obstruction [string last "\n  OBS" $text]
  set rest [string range $text [expr {$obstruction + 1}] end]
  if {![regsub "\n( *LAYER $tap_layer ;)\n *RECT\[^\n\]*;" $rest "\n\\1\n$rects" rest]} {
    puts "handoff: no $tap_layer obstruction in $out/$level.lef"
    exit 1
  }
  set target [open $out/$level.lef w]
  puts -nonewline $target [string range $text 0 $obstruction]$rest
  close $target
  puts "handoff: [llength $notches] tap pins open in the $tap_layer obstruction, [llength $slabs] rectangles"
}

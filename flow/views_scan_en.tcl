# scan_en's setup and hold checks for a partition view of one corner
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set view $views/${level}_$corner.lib
set scan_model $views/${level}_${corner}_scan_en.lib
read_db $build/$level.odb

# Cells from the platform's copy of the library, as the sign-off reads them. The kit's later revision,
# which the rest of the view is timed with, reads the partition's scan_en tree 0.39 ns slower at the
# slow corner on the R10 layout, and the top would then time scan_en against a slower partition than
# was signed off.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}

# The view's own session holds scan_en at 0, and freeing it there would also move the clock-to-output
# arcs, because the scan flops' clock-to-Q arcs depend on SCE. So a second model is written here with
# scan_en free, and only that pin's timing groups go into the view.
# The functional clocks are kept, so that each flop's check relates to its own clock pin. The capture
# mode's single scan clock on both pins would put the ring flops' checks on clk.
set views_without_drivers 1
set routed [expr {[file tail $build] eq "final"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $constraints
# The flops' scan enables and the clock gates' test enables are timed from scan_en in this session only.
unset_case_analysis [get_ports scan_en]
set_wire_values
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $scan_model

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {text} {
  puts "views: $text"
  exit 1
}

# Start and end of a pin's group, as the model writer indents it
proc pin_group {text pin} {
  set start [string first "\n    pin(\"$pin\") \{\n" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n    \}\n" $text $start]
  list [expr {$start + 1}] [expr {$end + 6}]
}

set scan_text [read_text $scan_model]
set text [read_text $view]
set source_pin [pin_group $scan_text scan_en]
set target_pin [pin_group $text scan_en]
if {$source_pin eq {} || $target_pin eq {}} {
  fail "no pin scan_en in $view or $scan_model"
}
if {[string first "timing()" [string range $text {*}$target_pin]] >= 0} {
  fail "$view already has timing groups on scan_en"
}

# Timing groups of scan_en: a setup and a hold check against each clock pin
set pin_text [string range $scan_text {*}$source_pin]
set first [string first "\n      timing() \{\n" $pin_text]
if {$first < 0} {
  fail "$scan_model has no timing groups on scan_en"
}
set groups [string range $pin_text [expr {$first + 1}] end-6]
set checks [lsort [lmap {- pin type} [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (\w+);} $groups] {
  list $pin $type
}]]
set expected {{clk hold_rising} {clk setup_rising} {ring_clk hold_rising} {ring_clk setup_rising}}
if {$checks ne $expected} {
  fail "scan_en's checks in $scan_model are {$checks}, not {$expected}"
}

# Their table templates, renumbered after the view's own
set numbers [lmap {- number} [regexp -all -inline {lu_table_template\(template_(\d+)\)} $text] {set number}]
set next [tcl::mathfunc::max 0 {*}$numbers]
set templates ""
foreach name [lsort -unique [lmap {- name} [regexp -all -inline {_constraint\((\w+)\)} $groups] {set name}]] {
  set start [string first "\n  lu_table_template($name) \{\n" $scan_text]
  if {$start < 0} {
    fail "$scan_model has no template $name"
  }
  set end [string first "\n  \}\n" $scan_text $start]
  set renamed template_[incr next]
  append templates [string map [list "($name)" "($renamed)"] [string range $scan_text [expr {$start + 1}] [expr {$end + 4}]]]
  set groups [string map [list "($name)" "($renamed)"] $groups]
}

# Templates go after the view's last template, and the groups at the end of its scan_en pin
set cell [string first "\n  cell (" $text]
set pin_end [expr {[lindex $target_pin 1] - 6}]
set text [string cat [string range $text 0 $cell] $templates [string range $text [expr {$cell + 1}] $pin_end] \
  $groups [string range $text [expr {$pin_end + 1}] end]]
set channel [open $view w]
puts -nonewline $channel $text
close $channel
file delete $scan_model
puts "views: [llength $checks] scan_en checks added to $view"

# Views of the partition for the top: abstract LEF and one Liberty file per corner.
# Each corner runs in a session of its own, because with several loaded every view would take
# the slow corner's clock-to-output.
source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $build/$level.odb
read_libs $corner

# Port drivers would name the slow library in every view.
set views_without_drivers 1
set routed [expr {[file tail $build] eq "final"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $constraints
set_wire_values
# The routed partition is timed on the open tool's extraction of its DEF, as at sign-off. The
# router's own extraction gave output arcs up to 0.35 ns short (clk to scan_out), which the top then
# took as real. The slow corner takes 12% more capacitance and the fast corner 12% less.
if {$routed} {
  set_propagated_clock [all_clocks]
  array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
  set spef $views/${level}_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $capacitance_scale($corner) PF/" $::env(FLOW_SPEF) > $spef
  if {![regexp -line {^\*C_UNIT (\S+) PF} [exec head -c 4096 $spef] -> unit] || $unit != $capacitance_scale($corner)} {
    puts "views: $spef has no capacitance unit of $capacitance_scale($corner) pF"
    exit 1
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
# Metal1 to Metal5 are closed to the top. TopMetal1 is open between the supply straps, which the
# abstract states as pins, so its obstruction over the whole block comes out again.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.full
  set source [open $views/$level.lef.full]
  set text [read $source]
  close $source
  set obstruction [string last "\n  OBS" $text]
  set kept [string range $text 0 $obstruction]
  set rest [string range $text [expr {$obstruction + 1}] end]
  regsub {\n *LAYER TopMetal1 ;\n *RECT[^\n]*;} $rest {} rest
  set text $kept$rest
  set target [open $views/$level.lef w]
  puts -nonewline $target $text
  close $target
}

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

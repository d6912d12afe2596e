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

# The whole extraction goes to the SPEF; the timer sees wires only from a timing extraction
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics
write_spef $out/${level}_$corner.spef
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

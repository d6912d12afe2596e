# Parasitics of a routed level at nominal RC, extracted from its DEF
source [file dirname [info script]]/common.tcl

read_lefs
read_def $build/$level.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# Placement stage: global placement, scan chains, port buffers, repair, detailed placement and timing
source [file dirname [info script]]/common.tcl

load_stage grid
set_dont_use $repair_dont_use

# The timing-driven placement buffers the nets of a thousand sinks for slew and load alone, as strings.
# Their drivers are noted here, and their buffers replaced by trees once the sinks are placed.
source $flow_dir/fanout_tree.tcl
set tree_roots [fanout_tree_roots $fanout_tree_min_sinks]

global_placement -timing_driven -routability_driven -density $place_density

# Chains by location, on the first placement
source scripts/scan_stitch.tcl
set scan_dir [file join [file dirname $build] scan]
file mkdir $scan_dir
scan_stitch $chains $chain_sinks $chain_root $chain_band $scan_dir/chains.txt

# Trees for scan_en and the core reset
set reports $build/reports
file mkdir $reports
set tree_report [open $reports/place_trees.txt w]
foreach {root} $tree_roots {
  fanout_tree_net [fanout_tree_unbuffer {*}$root] $fanout_tree_fanout $fanout_tree_buffers $tree_report
}
close $tree_report
estimate_parasitics -placement

# Every port that switches gets its own buffer at the pin. The port buffers leave out inputs that
# reach asynchronous resets, so those get theirs here.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]
}

# A port that heads a tree drives its long top branches through the trees' largest buffer
set branch_master [[ord::get_db] findMaster [lindex $fanout_tree_buffers end]]
foreach root $tree_roots {
  if {[lindex $root 0 0] ne "port"} continue
  foreach iterm [[[[ord::get_db_block] findBTerm [lindex $root 0 1]] getNet] getITerms] {
    [$iterm getInst] swapMaster $branch_master
  }
}

# Slew and load limits with a margin, since sign-off extracts with the maximum RC
foreach root $tree_roots {
  fanout_tree_protect {*}$root open
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
foreach root $tree_roots {
  puts "fanout tree: [fanout_tree_protect {*}$root] cells kept on [[fanout_tree_root_net [lindex $root 0]] getName]"
}
repair_timing -setup -skip_pin_swap
detailed_placement

# Legalizing moves cells off the paths that repair has just closed, so repair once more on the
# legal placement and legalize again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

save_level

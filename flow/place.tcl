# Placement stage: global placement, scan chains, port buffers, repair, detailed placement and timing
source [file dirname [info script]]/common.tcl

load_stage grid
set_dont_use $repair_dont_use

global_placement -timing_driven -routability_driven -density $place_density

# Chains by location, on the first placement
source scripts/scan_stitch.tcl
set scan_dir [file join [file dirname $build] scan]
file mkdir $scan_dir
scan_stitch $chains $chain_sinks $chain_root $chain_band $scan_dir/chains.txt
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

# Slew and load limits with a margin, since sign-off extracts with the maximum RC
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_pin_swap
detailed_placement

# Legalizing moves cells off the paths that repair has just closed, so repair once more on the
# legal placement and legalize again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

save_level

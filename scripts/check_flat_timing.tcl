# Flat timing across the hierarchy: the top's and the partition's routed netlists linked as one
# design, each level's parasitics (the partition's once for each of its four instances), the top's
# constraints of one mode, one corner, 5% derates. Prints one PASS or FAIL line and exits 1 on a
# miss, a missing input or a net left without parasitics.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)

# Parasitics of the corner, else the level's one extraction for every corner
proc first_existing {candidates} {
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  return [lindex $candidates 0]
}
set top_spef [first_existing $::env(FLAT_TOP_SPEF)]
set part_spef [first_existing $::env(FLAT_PART_SPEF)]
set reports $::env(FLAT_REPORTS)
set_thread_count $::env(FLAT_THREADS)
set label "flat timing $mode/$corner"

# Inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram $srams {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
set missing {}
foreach file [list {*}$libraries $top_netlist $part_netlist $top_spef $part_spef constraints/lzs_top.$mode.sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL $label: cannot run, missing [join $missing {, }]"
  exit 1
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design lzs_top

# Parasitics of each level; every net of both levels must be annotated
read_spef $top_spef
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $partition $part_spef
}

# Constraints on the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc constraints/lzs_top.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

file mkdir $reports
set prefix $reports/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $prefix.hold.txt
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt

# Drivers without parasitics, leaving out nets that nothing reads (an unused input port, or the
# buffer that drove scan_out before stitching)
proc loads_of {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}
set annotation [open $prefix.annotation.txt]
set unannotated 0
set unloaded 0
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[loads_of $name] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
close $annotation

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d loaded drivers without parasitics (%d unloaded), from %s and %s, reports %s.*" \
  $verdict $label $setup $setup_total $hold $hold_total $unannotated $unloaded [file tail $top_spef] [file tail $part_spef] $prefix]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# Top synthesis at the slow corner, with the partition as a black box on its placed views
# Words: netlist FILE sdc FILE reports DIR threads N stages DIR views DIR sources {FILES}
set words [dict create {*}$argv]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [dict get $words threads]

# Cells first, since the first library sets the units, then the SRAMs and the partition
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty [dict get $words views]/lzs_part_slow.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef [dict get $words views]/lzs_part.lef

# Scan flops come in after the floorplan, so none may serve as a plain mux flop here.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers as written, each storing its own value, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lzs_top -blackbox lzs_part {*}[dict get $words sources]
read_sdc -read_dir /opt/signoff [dict get $words sdc]

# Clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == lzs_clock_gate"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages [dict get $words stages]
set reports [dict get $words reports]
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist -flat [dict get $words netlist]

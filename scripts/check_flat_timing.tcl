# Flat timing across the hierarchy at one mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set constraints constraints/lzs_top.$mode.sdc
set reports $::env(FLAT_REPORTS)
set partitions {u_part0 u_part1 u_part2 u_part3}
set label "flat timing $mode/$corner"
set_thread_count $::env(FLAT_THREADS)

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

# Inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram $srams {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
set missing {}
foreach file [list {*}$libraries $top_netlist $part_netlist $top_spef $part_spef $constraints] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "cannot run, missing [join $missing {, }]"
}

foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
foreach file [list $part_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} {
    fail "cannot read $file: $message"
  }
}

# Every cell must come from a Liberty file, and each partition instance from the partition's netlist
if {[catch {link_design -no_black_boxes lzs_top} linked] || !$linked} {
  fail "the netlists do not link: cells outside the Liberty files or modules missing"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || [get_property $instance ref_name] ne "lzs_part"} {
    fail "$partition is not an instance of the partition's netlist"
  }
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    fail "$partition holds no cells"
  }
}

# Parasitics of each level, the partition's once for each of its instances
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $part_spef} message]} {
    fail "cannot read $part_spef for $partition: $message"
  }
}

# Constraints on the built tree, as at sign-off. The SDC sets the derates.
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]

file mkdir $reports
set prefix $reports/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $prefix.hold.txt
report_parasitic_annotation -report_unannotated > $prefix.annotation.txt

# Register clock pins without a clock and register data pins without a check, which would leave
# paths of the flat design untimed. Ports are the top's own sign-off's.
check_setup -verbose -no_clock -unconstrained_endpoints > $prefix.constrained.txt
set constrained [open $prefix.constrained.txt]
set untimed 0
foreach line [split [read $constrained] "\n"] {
  if {[string match "  *" $line] && [string first / $line] >= 0} {
    incr untimed
  }
}
close $constrained

# Drivers without parasitics. A net that nothing reads is left out, such as an unused input port.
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

# Worst slack of register paths, and apart from them of the paths from or to a top port. The port
# delays count from the mean clock arrival, which the flat design takes over the partitions'
# registers too (for clk at the fast corner 1.16 ns, against 1.02 ns with the partitions as
# blocks), so the port budgets are judged by the top's own sign-off and only reported here. Every
# port is registered inside the top, so no port path crosses into a partition.
proc worst {delay} {
  set register ""
  set port ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[string first / $start] >= 0 && [string first / $finish] >= 0} {
      if {$register eq ""} {
        set register [get_property $end slack]
      }
    } elseif {$port eq ""} {
      set port [get_property $end slack]
    }
    if {$register ne "" && $port ne ""} break
  }
  list $register $port
}
lassign [worst max] setup setup_port
lassign [worst min] hold hold_port
if {$setup eq "" || $hold eq ""} {
  fail "no register path among the worst paths of each group, see $prefix.*"
}
proc figure {slack} {
  expr {$slack eq "" ? "none" : [format "%.3f ns" $slack]}
}
set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 && $untimed == 0 ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %.3f ns, hold %.3f ns on register paths (ports: setup %s, hold %s, judged by the top's own sign-off), %d register pins untimed, %d loaded drivers without parasitics (%d unloaded), from %s and %s" \
  $verdict $label $setup $hold [figure $setup_port] [figure $hold_port] $untimed $unannotated $unloaded [file tail $top_spef] [file tail $part_spef]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

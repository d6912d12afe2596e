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
# The cells come from the platform's copy of the library, as the sign-off reads them, so that these
# figures can be set beside the levels' own sign-off. The kit's later revision read the scan_en setup in
# capture at the slow corner 0.50 ns lower on the R10 layout (2.236 against 2.736 ns).
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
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

# scan_en paths
# Where no case analysis holds scan_en, it must reach flops of the top and of every partition, and the
# latest arrival after the top's pin must stay within the tree's budget. The top's own sign-off times
# scan_en only to the partitions' pins, through their views' checks, so the whole paths into them are
# judged here. The tree's delay is each endpoint's arrival less the port's, given for the top's own
# endpoints and for the partitions'.
set scan_en_budget $::env(FLAT_SCAN_EN_TREE_NS)
set scan_en [get_ports scan_en]
set scan_en_ends 0
set scan_en_failed 0
set scan_en_value [sta::pin_sim_logic_value [sta::get_port_pin $scan_en]]
if {$scan_en_value in {0 1}} {
  set scan_en_text "scan_en held at $scan_en_value"
} else {
  report_checks -from $scan_en -path_delay max -format full_clock_expanded -digits 3 > $prefix.scan_en.txt
  report_checks -from $scan_en -path_delay min -format full_clock_expanded -digits 3 >> $prefix.scan_en.txt
  set reached [dict create top 0 {*}[concat {*}[lmap partition $partitions { list $partition 0 }]]]
  foreach delay {max min} {
    set worst_slack($delay) ""
    set tree($delay) {}
    set tree(top,$delay) {}
    set tree(partitions,$delay) {}
    set port_arrival ""
    foreach end [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst_slack($delay) eq "" || $slack < $worst_slack($delay)} {
        set worst_slack($delay) $slack
      }
      if {$port_arrival eq ""} {
        set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
      }
      set arrival [expr {[get_property $end arrival] - $port_arrival}]
      set owner [lindex [split [get_full_name [get_property $end endpoint]] /] 0]
      lappend tree($delay) $arrival
      lappend tree([expr {$owner in $partitions ? "partitions" : "top"}],$delay) $arrival
      if {$delay eq "max"} {
        dict incr reached [expr {$owner in $partitions ? $owner : "top"}]
      }
    }
  }
  set missing [dict keys [dict filter $reached value 0]]
  if {[llength $tree(max)] == 0 || [llength $missing]} {
    set scan_en_failed 1
    set scan_en_text "scan_en reaches no endpoint in [join $missing {, }]"
  } else {
    set scan_en_ends [llength $tree(max)]
    set latest [tcl::mathfunc::max {*}$tree(max)]
    set scan_en_failed [expr {$worst_slack(max) < 0 || $worst_slack(min) < 0 || $latest > $scan_en_budget}]
    set scan_en_text [format "scan_en: setup %.3f ns, hold %.3f ns at %d endpoints, tree %.3f to %.3f ns (top %.3f to %.3f, partitions %.3f to %.3f, %s budget of %.3f)" \
      $worst_slack(max) $worst_slack(min) $scan_en_ends [tcl::mathfunc::min {*}$tree(min)] $latest \
      [tcl::mathfunc::min {*}$tree(top,min)] [tcl::mathfunc::max {*}$tree(top,max)] \
      [tcl::mathfunc::min {*}$tree(partitions,min)] [tcl::mathfunc::max {*}$tree(partitions,max)] \
      [expr {$latest > $scan_en_budget ? "over the" : "within the"}] $scan_en_budget]
  }
}

# The layout's other buffer trees, named after their root nets, reported with the delay through them
# and the worst slack of the paths that cross them
array set tree_roots {}
foreach cell [get_cells -hierarchical *_tree_*] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)_tree_[0-9]+_[0-9]+$} $name -> root] && [string first scan_en $root] < 0} {
    set tree_roots($root) 1
  }
}
set tree_file [open $prefix.trees.txt w]
foreach root [lsort [array names tree_roots]] {
  set net [get_nets -quiet $root]
  if {$net eq ""} {
    puts $tree_file "$root: no net of that name"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set row "$root:"
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0 || $driver eq ""} {
      append row " no $delay paths"
      continue
    }
    set slack ""
    set through {}
    foreach path $paths {
      set path_slack [get_property $path slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
      foreach point [get_property $path points] {
        # Points of an ideal clock's source carry no pin
        if {[catch {get_full_name [get_property $point pin]} name]} continue
        if {$name eq [get_full_name $driver]} {
          lappend through [expr {[get_property $path arrival] - [get_property $point arrival]}]
          break
        }
      }
    }
    append row [format " %s: %d endpoints, delay %.3f to %.3f ns, worst slack %.3f ns;" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [llength $paths] [tcl::mathfunc::min {*}$through] [tcl::mathfunc::max {*}$through] $slack]
  }
  puts $tree_file $row
}
close $tree_file

# Worst slack of register paths, and apart from them of the paths from or to a top port. The port
# delays count from the mean clock arrival, which the flat design takes over the partitions'
# registers too (for clk at the fast corner 1.16 ns, against 1.02 ns with the partitions as
# blocks), so the port budgets are judged by the top's own sign-off and only reported here. Every
# port but scan_en is registered inside the top, so no other port path crosses into a partition.
proc worst {delay} {
  set register ""
  set port ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count [expr {1000 + $::scan_en_ends}] -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {$start eq "scan_en"} continue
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

# scan_mode's delay to the clock muxes and reset bypasses, for the test procedure's dead cycles. Every
# mode holds it by case analysis, so the capture runs free it at the end, once every check above is made.
if {$mode eq "capture"} {
  unset_case_analysis [get_ports scan_mode]
  set_input_delay 0 -clock scan_clk_top [get_ports scan_mode]
  set loads {}
  set pending [list [get_nets -of_objects [get_ports scan_mode]]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "lzs_part"} {
        lappend pending [get_nets [get_full_name $pin]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  set arrivals [lmap pin $loads {get_property $pin arrival_max}]
  set scan_mode_file [open $prefix.scan_mode.txt w]
  if {[llength $arrivals]} {
    puts $scan_mode_file [format "scan_mode: %d loads, arrival %.3f to %.3f ns after the pin" [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    foreach pin $loads arrival $arrivals {
      puts $scan_mode_file [format "  %-60s %.3f" [get_full_name $pin] $arrival]
    }
  } else {
    puts $scan_mode_file "scan_mode: no loads found"
  }
  close $scan_mode_file
}

set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 && $untimed == 0 && !$scan_en_failed ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %.3f ns, hold %.3f ns on register paths (ports: setup %s, hold %s, judged by the top's own sign-off), %s, %d register pins untimed, %d loaded drivers without parasitics (%d unloaded), from %s and %s" \
  $verdict $label $setup $hold [figure $setup_port] [figure $hold_port] $scan_en_text $untimed $unannotated $unloaded [file tail $top_spef] [file tail $part_spef]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# One mode and corner of a level's hand-off views, read as an integrator reads them
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set netlist [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : "$views/$level.v"}]
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$views/${level}_$corner.spef"}]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/${level}_$corner.$mode.sdc"}]
set label "handoff timing $level/$mode/$corner"

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

# The printed output of a command run at the top level
proc output_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    fail "[join $command]: $message"
  }
  return $text
}

# Libraries of the corner: the cells as the sign-off reads them (the platform's copy), the kit's
# SRAMs, and at the top the partition's hand-off model
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set level_srams {
  lzs_part {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
  lzs_top {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
}
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram $level_srams($level) {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
if {$level eq "lzs_top"} {
  lappend libraries $::env(HANDOFF_PART_DIR)/lzs_part_$corner.lib
}
foreach file [list {*}$libraries $netlist $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "cannot run, missing $file"
  }
}

# Design
foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}
if {[catch {read_verilog $netlist} message]} {
  fail "cannot read $netlist: $message"
}
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
  fail "$netlist does not link from the Liberty files alone"
}
set text [output_of [list read_spef $spef]]
set warnings [regexp -all -line {^(Warning|Error)\M} $text]
if {$warnings} {
  puts $text
  fail "$warnings warnings on the parasitics"
}

# Constraints, with nothing else loaded. A warning here is a name that matches nothing or a
# command that does nothing.
set text [output_of [list read_sdc $sdc]]
set warnings [regexp -all -line {^(Warning|Error)\M} $text]
if {$warnings} {
  puts $text
  fail "$warnings constraints in $sdc match nothing or do nothing"
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops. An input port that
# drives nothing (axi_rlast at the top) is an endpoint that no constraint can reach, and is noted.
set text [output_of {check_setup -verbose}]
set problems {}
set unread {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    lappend problems [list $heading {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [llength $problems]} {
    set port [get_ports -quiet $item]
    if {[string match "*unconstrained endpoint*" [lindex $problems end 0]] && $port ne ""
        && [get_property $port direction] eq "input"
        && [lsearch -all -inline -not -exact [lmap pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
          get_full_name $pin
        }] $item] eq ""} {
      lappend unread $item
    } else {
      lset problems end 1 [concat [lindex $problems end 1] [list $item]]
    }
  }
}
set problems [lmap problem $problems {
  if {[string match "*unconstrained endpoint*" [lindex $problem 0]] && [llength [lindex $problem 1]] == 0} continue
  set problem
}]
if {[llength $problems]} {
  puts $text
  fail "check_setup: [join [lmap problem $problems {lindex $problem 0}] {; }]"
}
if {[llength $unread]} {
  puts "note: input ports that drive nothing, unconstrained: [join $unread {, }]"
}

# Ports timed on one side only. check_setup takes a port with either half of its delay as
# constrained, so a port with a hold check and no setup check fails here. A port whose hold is cut
# (the asynchronous resets) keeps only its setup bound, and is noted.
set hold_only {}
set setup_only {}
foreach port [get_ports *] {
  set setup_timed [expr {[get_property $port slack_max] < 1e20}]
  set hold_timed [expr {[get_property $port slack_min] < 1e20}]
  if {$hold_timed && !$setup_timed} {
    lappend hold_only [get_full_name $port]
  } elseif {$setup_timed && !$hold_timed} {
    lappend setup_only [get_full_name $port]
  }
}
if {[llength $hold_only]} {
  set first [lrange [lsort -dictionary $hold_only] 0 4]
  fail "[llength $hold_only] ports timed for hold and not for setup, such as [join $first {, }]"
}
if {[llength $setup_only]} {
  puts "note: ports timed for setup and not for hold: [join [lsort -dictionary $setup_only] {, }]"
}

# Worst slack, as the sign-off figures give it
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "RESULT %s %s %s setup %.6f hold %.6f" $level $mode $corner $setup $hold]

# Where scan_en is free, its external arrival (budget and reference pin) for the late and the early
# check, so that the views' scan_en arcs can be timed against the same edge
set scan_en [get_ports -quiet scan_en]
if {$scan_en ne "" && [sta::pin_sim_logic_value [sta::get_port_pin $scan_en]] ni {0 1}} {
  foreach delay {max min} {
    set ends [sta::find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "scan_en reaches no endpoint for $delay delay"
    }
    set scan_en_arrival($delay) [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
  }
  puts [format "SCAN_EN_ARRIVAL %s %s %s max %.6f min %.6f" $level $mode $corner $scan_en_arrival(max) $scan_en_arrival(min)]
}
file mkdir $::env(HANDOFF_REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(HANDOFF_REPORTS)/${mode}_$corner.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(HANDOFF_REPORTS)/${mode}_$corner.hold.txt

# Scan chain definitions of a level for the hand-off, from the stitched chains and the hand-off netlist in shift mode
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set target $::env(HANDOFF_CHAINS)
set part_chains $::env(HANDOFF_PART_CHAINS)
set_thread_count 1
set label "handoff chains $level"

proc fail {text} {
  puts "FAIL $::label: $text"
  exit 1
}

# Chain files: "chain C scan_in[C] END length N", then one instance a line in shift order
proc read_chains {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set chains {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> chain input end length]} {
      dict set chains $chain [dict create input $input end $end length $length cells {}]
    } elseif {[regexp {^  (\S+)$} $line -> cell] && [info exists chain]} {
      dict with chains $chain {
        lappend cells [string map {\\ {}} $cell]
      }
    } elseif {[string trim $line] ne ""} {
      fail "$path: cannot read '$line'"
    }
  }
  close $channel
  dict for {chain fields} $chains {
    if {[llength [dict get $fields cells]] != [dict get $fields length]} {
      fail "$path: chain $chain says length [dict get $fields length] and lists [llength [dict get $fields cells]]"
    }
  }
  return $chains
}

# Design in shift mode, as the integrator gets it
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library [glob -nocomplain $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $library
}
if {$level eq "lzs_top"} {
  read_liberty $::env(HANDOFF_PART_DIR)/lzs_part_slow.lib
}
read_verilog $views/$level.v
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
  fail "$views/$level.v does not link"
}
read_sdc $views/${level}_slow.shift.sdc

# The one clock at a cell's clock pin, and the edge on which it shifts
proc clock_of {cell} {
  set instance [get_cells -quiet $cell]
  if {$instance eq ""} {
    fail "no cell $cell in the netlist"
  }
  set master [get_property $instance ref_name]
  set pins [get_pins -quiet -of_objects $instance -filter "direction == input"]
  set clocks {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "$cell ($master) is clocked by [llength $clocks] clocks in shift: $clocks"
  }
  set edge [expr {[string match sg13g2_dll* $master] ? "low" : "rise"}]
  return [list [lindex $clocks 0] $edge $master]
}

# A net followed through buffers to the pins or ports that it reaches
proc reached_from {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $load] ref_name]
    # Antenna diodes load the net and pass nothing on
    if {[string match sg13g2_antenna* $master]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      lappend found {*}[reached_from $output]
    } else {
      lappend found [get_full_name $load]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend found [get_full_name $port]
  }
  return $found
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc segment_json {clock edge cells} {
  set names [join [lmap cell $cells {json_string $cell}] ",\n          "]
  set flops [expr {$edge eq "low" ? 0 : [llength $cells]}]
  return "{\"clock\": [json_string $clock], \"edge\": \"$edge\", \"flops\": $flops, \"cells\": \[\n          $names\]}"
}

# Segments of one chain: runs of cells on one clock and edge
proc segments_of {cells {prefix ""} {clock_override ""}} {
  set segments {}
  set run {}
  set current {}
  foreach cell $cells {
    if {$clock_override ne ""} {
      set key [list $clock_override rise]
    } else {
      lassign [clock_of $cell] clock edge
      set key [list $clock $edge]
    }
    if {$key ne $current && [llength $run]} {
      lappend segments [list {*}$current $run]
      set run {}
    }
    set current $key
    lappend run $prefix$cell
  }
  if {[llength $run]} {
    lappend segments [list {*}$current $run]
  }
  return $segments
}

set chains {}
set part [read_chains $part_chains]
if {$level eq "lzs_part"} {
  dict for {chain fields} $part {
    set segments [segments_of [dict get $fields cells]]
    lappend chains [list $chain [dict get $fields input] [dict get $fields end] [dict get $fields length] $segments]
  }
} else {
  # Top segment, lockup latch, then the partition segment that the latch feeds
  set top [read_chains $::env(HANDOFF_TOP_CHAINS)]
  dict for {chain fields} $top {
    set segments [segments_of [dict get $fields cells]]
    set lockup [string map {\\ {}} [file dirname [dict get $fields end]]]
    lassign [clock_of $lockup] clock edge master
    if {$edge ne "low"} {
      fail "chain $chain ends its top segment on $lockup ($master), which is no lockup latch"
    }
    lappend segments [list $clock $edge [list $lockup]]
    set into [reached_from [get_pins $lockup/Q]]
    if {[llength $into] != 1 || ![regexp {^(u_part\d)/scan_in\[(\d+)\]$} [lindex $into 0] -> partition segment]} {
      fail "chain $chain: the lockup latch feeds $into, not one partition's scan input"
    }
    set out [reached_from [get_pins $partition/scan_out\[$segment\]]]
    if {$out ne [list "scan_out\[$chain\]"]} {
      fail "chain $chain: $partition/scan_out\[$segment\] reaches [join $out {, }], not scan_out\[$chain\]"
    }
    lassign [clock_of $partition] partition_clock
    set cells [dict get [dict get $part $segment] cells]
    lappend segments {*}[segments_of $cells $partition/ $partition_clock]
    set length [expr {[dict get $fields length] + [llength $cells]}]
    lappend chains [list $chain [dict get $fields input] [lindex $out 0] $length $segments]
  }
}

# Definitions
set output [open $target w]
puts $output "{"
puts $output "  \"level\": [json_string $level],"
puts $output "  \"generator\": \"scripts/handoff_chains.tcl\","
puts $output "  \"shift\": {\"scan_mode\": 1, \"scan_en\": 1},"
set used [lsort -unique [concat {*}[lmap entry $chains {lmap segment [lindex $entry 4] {lindex $segment 0}}]]]
set clocks [lmap name $used {
  set clock [get_clocks $name]
  set ports [lsort [lmap source [get_property $clock sources] {json_string [get_full_name $source]}]]
  lassign [$clock waveform] rise fall
  format {"%s": {"ports": [%s], "period_ns": %s, "rise_ns": %s, "fall_ns": %s}} $name [join $ports ", "] \
    [format %g [get_property $clock period]] [sta::time_sta_ui $rise] [sta::time_sta_ui $fall]
}]
puts $output "  \"clocks\": {\n    [join $clocks ",\n    "]},"
puts $output "  \"chains\": \["
set entries {}
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain input end length segments
  set parts [lmap segment $segments {segment_json {*}$segment}]
  lappend entries "    {\"chain\": $chain, \"scan_in\": [json_string $input], \"scan_out\": [json_string $end], \"length\": $length,\n      \"segments\": \[\n        [join $parts ",\n        "]\]}"
}
puts $output [join $entries ",\n"]
puts $output "  \]"
puts $output "}"
close $output
set lengths [lmap entry $chains {lindex $entry 3}]
puts "handoff chains $level: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops in $target"

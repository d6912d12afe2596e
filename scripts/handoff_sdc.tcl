# Hand-off SDC of one level, mode and corner: the project's constraints, resolved on the routed layout

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc constraints/$level.$mode.sdc
set target $::env(HANDOFF_SDC)
set views $::env(HANDOFF_VIEWS)
set_thread_count $::env(HANDOFF_THREADS)

proc fail {text} {
  puts "FAIL handoff sdc $::level/$::mode/$::corner: $text"
  exit 1
}

# Layout at one corner
# This runs in the open tool on the DEF, as the sign-off reads its constraints. There the port
# budgets count from the register clock pin nearest the clock's mean arrival in a session of one
# corner, and that pin differs between corners. The router's session picks another pin for the same
# mean, 0.03 ns earlier in the partition. So each corner gets its own file, resolved with only that
# corner's Liberty and parasitics loaded.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  fail "no corner $corner"
}
array set level_srams {
  lzs_part {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
  lzs_top {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $level_srams($level) {
  if {[file exists $platform/lef/$sram.lef]} {
    read_lef $platform/lef/$sram.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
}
if {$level eq "lzs_top"} {
  read_lef $::env(HANDOFF_PART_VIEWS)/lzs_part.lef
}
read_def $::env(HANDOFF_DEF)

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $level_srams($level) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
if {$level eq "lzs_top"} {
  read_liberty $::env(HANDOFF_PART_VIEWS)/lzs_part_$corner.lib
}
read_spef $views/${level}_$corner.spef
set ::clock_tree_built 1

# Recording
# Each SDC command that the source runs at its own level is written out with its objects named,
# after the comments that stand above it. Calls made inside procedures are not recorded.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_case_analysis set_drive
  set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_port_fanout_number set_resistance set_timing_derate set_operating_conditions
}
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups}
set written {}
set pending {}
set clocks_made 0
set propagated 0

proc emit {line} {
  lappend ::written $line
}

# Ports and pins of whole buses go out as name[*] when that pattern finds exactly the same set
proc names_of {kind objects} {
  set names [lsort -dictionary [lmap object $objects {get_full_name $object}]]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    }
  }
  set short {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [llength [dict get $buses $bus]] > 1} {
      set pattern "$bus\[*\]"
      if {$pattern in $short} continue
      set found [lsort -dictionary [lmap object [$kind -quiet $pattern] {get_full_name $object}]]
      if {$found eq [dict get $buses $bus]} {
        lappend short $pattern
        continue
      }
    }
    lappend short $name
  }
  return $short
}

proc render {value} {
  set types {}
  foreach word $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
      set types {}
      break
    }
    lappend types $type
  }
  if {![llength $types]} {
    if {[string is double -strict $value] || [regexp {^[-\w.]+$} $value]} {
      return $value
    }
    return "{$value}"
  }
  set type [lindex $types 0]
  if {[llength [lsort -unique $types]] != 1} {
    fail "a list of several kinds of object: [lsort -unique $types]"
  }
  switch $type {
    Port { set names [names_of get_ports $value]; set query get_ports }
    Pin { set names [names_of get_pins $value]; set query get_pins }
    Clock { set names [lsort [lmap clock $value {get_name $clock}]]; set query get_clocks }
    Instance { set names [lsort [lmap cell $value {get_full_name $cell}]]; set query get_cells }
    Net { set names [lsort [lmap net $value {get_full_name $net}]]; set query get_nets }
    LibertyCell { set names [lsort -unique [lmap cell $value {string cat */ [get_name $cell]}]]; set query get_lib_cells }
    default { fail "an object of kind $type" }
  }
  return "\[$query {[join $names]}\]"
}

proc record {command args} {
  if {[info level] == 1} {
    if {$command ni $::clock_commands && $::clocks_made && !$::propagated} {
      emit "# The level is routed, so every clock is timed through its tree."
      emit "set_propagated_clock \[all_clocks\]"
      set ::propagated 1
    }
    if {$command in {create_clock create_generated_clock}} {
      set ::clocks_made 1
    }
    foreach line $::pending {
      emit $line
    }
    set ::pending {}
    emit [join [concat $command [lmap word $args {render $word}]]]
  }

  # The timer reads each calling frame's command as a list to find the SDC line, so this one must be
  set call [list ::handoff::$command {*}$args]
  uplevel 1 $call
}

namespace eval ::handoff {}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::$command
  interp alias {} ::$command {} record $command
}

# Source, one command at a time
if {[catch {open $source_sdc} channel]} {
  fail "cannot read $source_sdc"
}
set lines [split [read $channel] "\n"]
close $channel
set title [lindex $lines 0]
set lines [lrange $lines 1 end]
set allowed [concat $sdc_commands set source foreach if]
set chunk ""
foreach line $lines {
  if {$chunk eq ""} {
    if {[regexp {^\s*$} $line]} {
      lappend pending ""
      continue
    }
    if {[regexp {^\s*#} $line]} {
      lappend pending [string trim $line]
      continue
    }
  }
  append chunk $line "\n"
  if {![info complete $chunk]} continue
  set word [lindex [regexp -inline {^\s*(\S+)} $chunk] 1]
  if {$word ni $allowed} {
    fail "$source_sdc runs '$word', which this script cannot write out"
  }
  if {$word eq "source" && ![string match "*/sdc.tcl*" $chunk]} {
    fail "$source_sdc sources another file: [string trim $chunk]"
  }

  # A comment right above a condition speaks of the condition, which is resolved here
  if {$word eq "if"} {
    while {[llength $pending] && [lindex $pending end] ne ""} {
      set pending [lrange $pending 0 end-1]
    }
  }
  if {[catch {uplevel #0 $chunk} message]} {
    puts $::errorInfo
    fail "[string trim [lindex [split $chunk "\n"] 0]]: $message"
  }
  set chunk ""
}
if {$chunk ne ""} {
  fail "$source_sdc ends inside a command"
}

set header [list $title \
  "# Hand-off copy for the $corner corner, resolved on the routed layout by scripts/handoff_sdc.tcl" \
  "# from $source_sdc. Port delays count from the clock's arrival at the named" \
  "# register clock pin, the one nearest the clock's mean arrival at this corner, so the file goes" \
  "# with the ${level}_$corner Liberty and SPEF."]

# Header and body
set output [open $target w]
foreach line [concat $header $written] {
  puts $output $line
}
close $output
puts "handoff sdc $level/$mode/$corner: [llength $written] lines in $target"

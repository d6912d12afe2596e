# ECO on the routed level, scan shift: hold on the chains, whose links routing has stretched or
# shortened since the hold repair before routing
source [file dirname [info script]]/common.tcl
source $flow_dir/$level/eco.tcl

read_db $build/route.odb
read_libs slow
set ::clock_tree_built 1
read_sdc $shift_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $repair_dont_use
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

remove_fillers

# Delay cells after reset ports, on the net that each port drives
foreach port $reset_delay_ports {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  global_route -start_incremental
  insert_buffer -buffer_cell $reset_delay_cell -net [$net getName] -buffer_name reset_delay_$port -net_name reset_delay_$port
  detailed_placement
  global_route -end_incremental
}

# Buffers left driving a net with no load, such as those that drove a scan_out port from its tie
# cell before the chain took the port over. Their net keeps the port's name, which a netlist written
# from the layout reads as a second driver of the port.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  set buffers 0
  foreach inst $drivers {
    incr buffers [string match sg13g2_buf_* [[$inst getMaster] getName]]
  }
  if {$loads || ![llength $drivers] || $buffers != [llength $drivers]} continue
  puts "eco: [$net getName] drives nothing, its buffers [lmap inst $drivers {$inst getName}] go"
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Clock buffers of 1x and 2x that drive a long routed wire take a larger master, and their nets are
# routed again with the next detailed route. The tree builder left a 2x buffer on 998 um of the
# partition's clock wire, which put two port registers' clock 0.75 ns after the mean arrival, over the
# sign-off's bound of 0.5 ns.
set clock_resized {}
if {[info exists eco_clock_wire_length]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length <= $eco_clock_wire_length} continue
    puts [format "eco: %s drives %.0f um of clock wire and becomes %s" [$inst getName] $length $eco_clock_buffer]
    $inst swapMaster [[ord::get_db] findMaster $eco_clock_buffer]
    lappend clock_resized $inst
  }
}
if {[llength $clock_resized]} {
  global_route -start_incremental
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $clock_resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# Metal1 beside the SRAMs. The technology view spaces a wire 0.18 um from a macro's edge, but the
# rule deck asks 0.22 um of Metal1 beside a wide line over a parallel run of 1 um, so wires that
# run along an SRAM's edge break M1.e. A Metal1 obstruction in a band round each SRAM keeps them
# off, and the nets that have Metal1 in a band are routed again.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set width [dbu $metal1_band]
set bands {}
foreach inst [instances_of RM_*] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach band [list [list [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]] \
                     [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0] \
                     [list [expr {$x0 - $width}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $width}] $y1]] {
    odb::dbObstruction_create [ord::get_db_block] $metal1 {*}$band
    lappend bands $band
  }
}
set decoder [odb::dbWireDecoder]
set crossing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  set inside 0
  while {!$inside && [set opcode [$decoder next]] != 12} {
    if {$opcode ni {0 4} || [[$decoder getLayer] getName] ne "Metal1"} continue
    lassign [$decoder getPoint] x y
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    lappend crossing $net
  }
}
puts "eco: [llength $crossing] nets with Metal1 beside an SRAM are routed again"
if {[llength $crossing] || [llength $clock_resized]} {
  global_route -start_incremental
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 \
    {*}[expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
}

set ::electrical_margin $eco_electrical_margin
set_max_transition $eco_max_transition [current_design]
set route_limit [expr {[info exists round_time_limit] ? [list -droute_time_limit $round_time_limit] : {}}]
repair_on_extraction $shift_setup_margin $eco_hold_margin $route_limit
if {[info exists eco_antenna_margin]} {
  repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $build/reports/eco_shift_antenna_drc.rpt -verbose 1 {*}$route_limit
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

extract_parasitics -for_timing
report_worst_slack -min -digits 3 > $build/reports/eco_shift_hold.txt
save_stage eco_shift

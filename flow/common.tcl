# Shared set-up for the stages of both levels
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/$level/settings.tcl

# Steps that the router does with commands of its own come from its hooks. Without them, the
# common commands stand in.
proc tree_options {} {
  return {}
}
proc repair_on_global_routes {setup_margin hold_margin} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
proc repair_on_extraction {setup_margin hold_margin {route_args {}}} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
if {![info exists ::repair_rounds]} {
  set ::repair_rounds 6
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Liberty file names of the kit's corners
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Physical views of cells, SRAMs and hardened blocks. The technology, the cells and the SRAMs that
# the platform carries come from the platform, as sign-off reads them; the other SRAMs from the kit.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
proc macro_lef {macro} {
  global kit platform_lef
  if {[file exists $platform_lef/$macro.lef]} {
    return $platform_lef/$macro.lef
  }
  return $kit/sg13g2_sram/lef/$macro.lef
}

proc read_lefs {} {
  global macros blocks platform_lef
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach {block views} $blocks {
    read_lef $views/$block.lef
  }
}

# Timing views, one corner at a time
proc read_libs {corner} {
  global kit macros blocks cell_corner sram_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
  }
  foreach {block views} $blocks {
    read_liberty $views/${block}_$corner.lib
  }
}

# Wire values for estimates before extraction, from the platform's correlation
proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Database of an earlier stage, with its constraints. Once the tree is built, port delays count
# from the registers' mean arrival, which the constraints find only with clock_tree_built set.
proc load_stage {stage {corner slow}} {
  global build
  read_db $build/$stage.odb
  read_libs $corner
  set ::clock_tree_built [expr {$stage ni {floorplan scan grid}}]
  read_sdc $::constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# The placed database, under the level's name, as the later stages and checks expect it
proc save_level {} {
  global build level
  write_db $build/$level.odb
  write_def $build/$level.def
  write_verilog $build/$level.v
}

# Instances of SRAMs and blocks, by master name pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# A placement blockage over a rectangle in microns
proc keep_out_region {box} {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}

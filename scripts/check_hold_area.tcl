# Hold buffers of a routed level against the specification's 2% of its cell area. Hold repair
# names its cells hold*; the early branches of the SRAM clocks are counted with the clock tree.
source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$level.odb"}]
if {![file exists $database]} {
  puts "FAIL hold-area: $database is missing"
  exit 1
}
read_db $database

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold-area: no cells in $database"
  exit 1
}
set share [expr {100 * $hold_area / $cell_area}]
set limit 2.0
puts [format "%s hold-area: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.1f%%)" \
  [expr {$share < $limit ? "PASS" : "FAIL"}] $hold_cells $hold_area $share $cell_area $limit]
exit [expr {$share < $limit ? 0 : 1}]

# Grid stage: supply nets, rails, straps and the SRAMs' connections
source [file dirname [info script]]/common.tcl

load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

source $flow_dir/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid

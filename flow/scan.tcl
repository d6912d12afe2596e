# Scan stage: scan flops in place of plain ones, before the grid
source [file dirname [info script]]/common.tcl
source scripts/scan_swap.tcl

load_stage floorplan
scan_swap scan_en
save_stage scan

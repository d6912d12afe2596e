# lzs_part settings by stage

# Views
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set blocks {}
set constraints constraints/lzs_part.func.sdc

# Floorplan
# The core holds the SRAMs and the cells at 66% utilization after routing. Scan flops and port
# buffers add 29% to the synthesized cell area by placement, and the tree, hold buffers and repair
# on the routed wires 8% more (606,400 um2 routed from 443,600 synthesized).
source $flow_dir/die_plan.tcl
set utilization 0.66
set growth 1.37
set core_margin 3.78
set macro_halo 20.0
set history_band_min 100.0
# The history stack stands this far off the east edge, so that each band opens on both sides and
# its SRAM's wires leave by two mouths.
set east_column 250.0

# Pins: all on the north edge, toward the top's street, by interface from west to east. Lane and
# token buses carry engine e in slice e, so each engine's bits sit together over its logic. They
# keep to the 740 um of the edge nearest the spines, because the top's dispatcher RAMs close the
# street beyond that for partitions 0 and 1, and its staging RAMs for partitions 2 and 3.
set pin_layers {Metal2 Metal4}
set pin_span {20.0 740.0}
set pin_order {control swap engine0 engine1}

# Floorplan and scan targets
set utilization_limit 0.66
set pin_rules [list * north 0 [lindex $pin_span 1]]
set chains 8
set top_signal_layer Metal5

# Grid
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set strap_width 5.0
set strap_pitch 60.0
set macro_strap_pitch 30.0

# Placement
# Slew and load limits are kept 20% under Liberty's, for sign-off's maximum RC. Clock ports get the
# tree's root buffer in place of a port buffer.
set electrical_margin 20
set clock_ports {clk ring_clk}
set place_density 0.66
# Repair leaves the clock gates, flops and latches alone. The delay cells are open to it: barred with
# the latches by one pattern up to release 1.2's first build, they left the hold repair on scan paths
# (a flop's output to the next one's scan input) to string up to six 1x buffers where one delay cell
# serves, and the hold buffers then took the partition over its utilization limit.
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}
# Nets of a thousand sinks or more (scan_en, and the core reset behind its test bypass) get buffer trees
# by location before the electrical repair. Liberty's fanout limit of 8 sets the branching, so the
# partition's 6,438 scan_en sinks take four levels of buffers under the port's. Leaves drive eight pins
# within a few rows and take the 1x buffer, the next level eight leaves with the 2x, the level above
# the 8x, and the branches that cross the partition the 16x, as does the port buffer. The trees'
# 1,133 leaves and 142 buffers above them take 9,500 um2 with these sizes, against 19,800 um2 with
# the 4x and 8x of release 1.2's first build, which took the partition over its 66%. The trees' delay
# stays far inside the 5 ns budget of scan_en.
set fanout_tree_min_sinks 1000
set fanout_tree_fanout 8
set fanout_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# Scan chains, stitched after the first global placement
set chain_sinks port
set chain_band 40.0
set chain_root clk

# Clock tree. Liberty's fanout limit of 8 holds on the clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 100.0
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set block_clocks {}
set early_buffer sg13g2_buf_4
set sram_clock clk
set sram_lead 0.8
# The ring tree is delayed to the core registers' mean at its root (root, clock, clock to match).
set balanced_trees {ring_clk ring_clk clk}
set tree_delay_cell sg13g2_dlygate4sd3_1
set setup_margin 0.05
set hold_margin 0.1
set shift_constraints constraints/lzs_part.shift.sdc

# Routing
# Repair on the routed wires aims 0.3 ns past the period, because sign-off extracts with the
# maximum RC at the slow corner, about 11% over the flow's wires (0.7 ns on the partition's worst
# path at first).
set routed_setup_margin 0.3

set route_layers Metal1-Metal5
set layer_adjustments {Metal1 0.3 Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

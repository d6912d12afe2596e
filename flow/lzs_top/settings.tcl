# lzs_top settings by stage

# Views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks [list lzs_part [expr {[info exists ::env(FLOW_PART_VIEWS)] ? $::env(FLOW_PART_VIEWS) : {build/lzs_part/views}}]]
set constraints constraints/lzs_top.func.sdc

# Floorplan
# The street holds the top's cells and its four SRAMs. The staging RAMs stack at its east end, clear
# of the partitions' pins, with a channel of 150 um between them, which sets the street at 610 um.
source $flow_dir/die_plan.tcl
set core_margin 3.78
set macro_halo 10.0
set spine_opening 40.0

# Pins by interface and edge. The 378 AXI pins on every track of the spine's 140 um left the
# detailed router 470 shorts at the north edge, so they reach 25 um past the spine on each side,
# over the edge channel above partitions 0 and 2, which carries them into the spine. Wider, the
# pins that turn into the spine from that channel overflowed its corners.
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set axi_overhang 25.0

# Floorplan and scan targets
set channel_limit 25.0
set pin_rules {
  {in_*} west {$street_south} {$street_north}
  {out_*} east {$street_south} {$street_north}
  {axi_*} north {$spine_west - $axi_overhang} {$spine_east + $axi_overhang}
  {ring_* scan_* clk rst_n ring_clk ring_rst_n} south {$spine_west} {$spine_east}
}
set chains 32
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set top_signal_layer TopMetal1

# Grid
# Each rail keeps 12.5 um of TopMetal1 in every 60 um over the partitions (21%), between the
# partitions' own 5 um supply pins, which stand 30 um apart.
set strap_width 5.0
set strap_pitch 60.0
set top_strap_width 12.5
set strap_clearance 2.0
set macro_strap_pitch 30.0
set rail_via_columns 4

# Placement
# Slew and load limits are kept 20% under Liberty's, for sign-off's maximum RC. Clock ports get the
# tree's root buffer in place of a port buffer.
set electrical_margin 20
set clock_ports {clk ring_clk scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
# The top's cells fill 41% of its free area, but packed to 70% in the street they left the
# detailed router 1,600 shorts at the partitions' pins, so they spread wider.
set place_density 0.55
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_df* sg13g2_dl*}
# Nets of a thousand sinks or more (scan_en, and the core reset behind its test bypass) get buffer trees
# by location before the electrical repair. Liberty's fanout limit of 8 sets the branching, so the top's
# 6,908 scan_en sinks of its own take four levels of buffers under the port's. The partitions' scan_en
# pins hang on the port buffer itself, since each heads the partition's own tree of five levels. Leaves
# drive eight pins nearby and take the 4x buffer, the next level the 8x, and the branches that cross the
# street or a partition the 16x, as does the port buffer.
set fanout_tree_min_sinks 1000
set fanout_tree_fanout 8
set fanout_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Scan segments from scan_in to the lockup latches, stitched after the first global placement
set chain_sinks lockup
set chain_band 40.0
set chain_root u_core_clock_mux.u_cell

# Clock tree. Liberty's fanout limit of 8 holds on the clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# The scan clocks reach only the clock muxes, two for each, where the tree builder may build no tree
set clock_port_buffers {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
# Trees grow from the ports and from the muxes that give the top's own flops their clock, which
# stand at the centre of their flops. Each partition's clock pin hangs on a tap of the clk port's
# tree, ahead of the core clock mux, chosen from its insertion delay: behind that mux the tree
# carries scan_clk_top in test, and a timer that lists a pin's clocks without the select of the
# partition's own clock mux then finds two clocks on the partition's pin.
set tree_roots {clk ring_clk scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3
  u_core_clock_mux.u_cell u_ring_clock_mux.u_cell}
set centred_roots {u_core_clock_mux.u_cell u_ring_clock_mux.u_cell}
set block_clocks {lzs_part clk clk clk}
set block_buffer sg13g2_buf_8
set early_buffer sg13g2_buf_4
set sram_clock clk
set sram_lead 0.8
# The ring tree is delayed to the core registers' mean at its root (root, clock, clock to match).
set balanced_trees {u_ring_clock_mux.u_cell ring_clk clk}
set tree_delay_cell sg13g2_dlygate4sd3_1
# Each scan clock's buffer stands at its port, and delay cells in front of the clock muxes' test
# inputs give capture the functional tree's arrivals (largest cell first)
set test_clock_ports $clock_port_buffers
set test_mode_port scan_mode
set test_clock_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set test_clock_tolerance 0.03
set setup_margin 0.05
set hold_margin 0.1
set shift_constraints constraints/lzs_top.shift.sdc

# Routing
# Repair on the routed wires aims 0.3 ns past the period, because sign-off extracts with the
# maximum RC at the slow corner, about 11% over the flow's wires (0.7 ns on the partition's worst
# path at first).
set routed_setup_margin 0.3

# Only TopMetal1 crosses the partitions, whose views close the layers below it.
set route_layers Metal1-TopMetal1
# Bounds on the detailed router's time, so that a level that does not route still reaches its GDS
# and its markers go to sign-off as a miss. The top routes clean in a few minutes.
set route_time_limit 1800
set round_time_limit 600
set repair_rounds 2
# Global routing ended with one to five tracks over at a few gcells along the partitions' pin edges
# with Metal2 at 0.3 and Metal3 at 0.15; the top uses a third of its tracks, so these are lower.
set layer_adjustments {Metal1 0.3 Metal2 0.25 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Supply taps from the chip's grid on the north and south edges. A tap carries up to 52 mA at 1.25
# times the functional peak, and 20 um of TopMetal2 takes 320 mA by the technology LEF. The gap in the
# VSS strap keeps 5 um to the VDD stub, the kit's recommended space beside wires over 5 um wide.
set tap_layer TopMetal2
set tap_below TopMetal1
set tap_width 20.0
set tap_spacing 5.0
set tap_pin_depth 5.0

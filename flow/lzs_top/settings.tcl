# lzs_top settings by stage

# Views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks [list lzs_part build/lzs_part/views]
set constraints constraints/lzs_top.func.sdc

# Floorplan
# The outline follows from the partitions: two columns split by the AXI spine, two rows split by
# the street. The south pair stands under the north pair, so the test spine is as wide as the
# AXI spine and every edge channel stays within the 25 um of a plain channel.
set street 440.0
set spine 140.0
set edge_x 5.0
set edge_y 20.0
set core_margin 3.78
set macro_halo 10.0
set staging_south_channel 90.0

# Pins by interface and edge
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Floorplan and scan targets
set channel_limit 25.0
set pin_rules {
  {in_*} west {$street_south} {$street_north}
  {out_*} east {$street_south} {$street_north}
  {axi_*} north {$spine_west} {$spine_east}
  {ring_* scan_* clk rst_n ring_clk ring_rst_n} south {$spine_west} {$spine_east}
}
set chains 32
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set top_signal_layer TopMetal1

# Grid
set strap_width 5.0
set strap_pitch 60.0
set macro_strap_pitch 30.0

# Placement
set place_density 0.70
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_df* sg13g2_dl*}

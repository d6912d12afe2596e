# lzs_part settings by stage

# Views
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set blocks {}
set constraints constraints/lzs_part.func.sdc

# Floorplan
# The top's plan fixes the width. The height follows from the cell area: 66% utilization after
# routing, where scan, the clock tree and repair add about a third to the synthesized area.
set die_width 1350.0
set utilization 0.66
set growth 1.35
set core_margin 3.78
set macro_halo 20.0
set history_channel 120.0
set north_band_min 100.0

# Pins: all on the north edge, toward the top's street, by interface from west to east. Lane and
# token buses carry engine e in slice e, so each engine's bits sit together over its logic. They
# keep to the west end of the edge, because the top's dispatcher RAMs close the street over the
# rest of the edge of partitions 0 and 1.
set pin_layers {Metal2 Metal4}
set pin_span {20.0 560.0}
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
set place_density 0.72
set repair_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_df* sg13g2_dl*}

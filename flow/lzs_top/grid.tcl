# Top grid: rails on Metal1, straps on TopMetal1 and TopMetal2, Metal5 over the SRAMs
#
# Current from the taps on the north and south edges runs north to south on TopMetal1 and spreads
# east to west on TopMetal2, which joins every partition's TopMetal1 supply pins.
define_pdn_grid -name core -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name srams -macro -cells $macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

define_pdn_grid -name partitions -macro -cells lzs_part -halo 0.0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

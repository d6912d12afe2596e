# Partition grid: rails on Metal1, straps on Metal5 and TopMetal1
#
# The TopMetal1 straps are the partition's supply pins, at a pitch that leaves most of TopMetal1
# to the top's wires. The rails reach them through via stacks. Metal5 straps run only over the
# SRAMs, close enough that each of their Metal4 supply pins gets one, because Metal5 straps over
# the logic would block those via stacks and take the only signal layer that crosses the SRAMs.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name srams -macro -cells $macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Die plan shared by both levels
#
# The die is 1.25:1. Two columns of partitions are split by the AXI spine and two rows by the
# street. The south pair stands under the north pair, so the test spine is as wide as the AXI
# spine, and the edge channels are plain channels, of at most 25 um once the partitions are
# snapped to the placement grid. The partition's outline is solved from its area and this plan,
# so the top comes out at the aspect ratio.
set die_aspect 1.25
set street 610.0
set spine 140.0
set edge_x 24.5
set edge_y 24.5

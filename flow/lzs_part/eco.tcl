# lzs_part settings of the ECO on the routed database

# ECO on the routed database: sign-off at the maximum RC and the fast corner read setup, slew and
# hold tighter than the flow's extraction at the slow corner (routed partition: -1.7 ps of setup,
# -9 ps of hold at the fast corner, 2 pins 2% over the slew limit).
set eco_setup_margin 0.4
set eco_hold_margin 0.15
set eco_electrical_margin 30

R08: two antenna faults into the partitions
===========================================

The top's sign-off run on the clean rebuild at a51c572 failed only its antenna check, on two nets that
enter partitions at ``swap_write_data[29]``. Both are driven by repair buffers in the street and run about
300 um of Metal4 down to the partition's pin, which lies on Metal4::

    FAIL  antenna      0 of 1 items passed
          fail nets: 2 nets break an antenna rule: net5166 on Metal4 at u_part1/swap_write_data[29]
          (ratio 320.17, at most 200.00), net5167 on Metal4 at u_part2/swap_write_data[29]
          (ratio 377.03, at most 200.00)

The router's own check had passed the same layout after every stage, and its repairs had not touched
either net.

Cause
-----

The partition's abstract gives every input its gate area together with a layer, the layer through which
the partition's own wires reach the gate::

    PIN swap_write_data[29]
      ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal4 ;
      ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal5 ;
      ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
      PORT LAYER Metal4 ; ...

Inside the partition this pin climbs to Metal5 before it comes down to its register. The router reads the
layer, so it takes the gate as joined to the net only once Metal5 is made, and counts none of the top's
Metal4 below it. Sign-off takes the gate as present from the first metal, and so counts that Metal4 in full.
Read with the abstract as written, the router's check gave the two nets 34.6 and 41.5 (on Metal5) where
sign-off gave 320 and 377 (on Metal4). Of the partition's 331 inputs, 74 have their gate area at a layer
above their pin (7 on Metal4 pins, 67 on Metal2 pins), so any of them can fail in the same way. Whether
one does depends on how the router happens to reach the pin, which is why R06's top passed and this draw
did not. The Metal2 below the partitions' pins that an earlier sign-off run counted and the router did not,
for which the ECO's antenna margin was raised to 50%, very likely had the same cause.

The abstract did not lose its antenna data. It is written as at R06, and the views' change since then
touched only their timing. Nor did a later stage undo a repair: the router's check read both nets clean
after every stage, the hold stage included.

Fix
---

The top's layout stages now read a copy of the partition's views in which each gate area has no layer
(the make rule that builds it sits with the top's stages). The router's check and its antenna repair then
count the top's wires into a partition's pins as sign-off does. On the clean rebuild's final layout, that
copy's check finds both failing nets, and two more just over the limit (net5157 into
``swap_write_data[26]`` of partition 3 at 209, net2263 into ``ring_rst_n`` of partition 0 at 207), which
sign-off read at 193 and 154. The router thus errs a little to the safe side. Synthesis, the GDS
merge, the hand-off and sign-off still read the views as written, and the partition's layout and
views stay byte for byte as they were.

The top was rebuilt from its placement with ``make final-top`` (the placement came out identical, since
its inputs did not change). The repair now bridges both nets to Metal5 right at the pin, so the long
Metal4 no longer reaches the gate. The other repairs are almost the same: the route and ECO stages placed
about 20 more bridges, and still only 3 diodes. A few hold buffers in the ECO moved between nets, and the
final netlist is equivalent to the RTL (``make equiv-top EQUIV_STAGE=final``).

Results
-------

The antenna figures are sign-off's (build/so-top-ant), and for single nets the open tool's check on the
final DEF with the partition's abstract as written, as sign-off runs it. Timing is sign-off's timing
group (build/so-top-timing, all eight checks pass: parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc) against the clean rebuild's own sign-off run. Sign-off's figures line reads
``setup_slack_ns=0.55109 hold_slack_ns=0.095643 timed_endpoints=77964``.

============================================  ==================  ==================
figure                                        clean rebuild       R08
============================================  ==================  ==================
sign-off antenna, failing nets                2                   0
net5166 at ``u_part1``, Metal4 ratio          320.17              1.45
net5167 at ``u_part2``, Metal4 ratio          377.03              92.31
router's antenna check after the hold stage   0 nets              0 nets
router violations                             0                   0
flow's final slack, setup / hold              +0.620 / +0.257 ns  +0.620 / +0.257 ns
sign-off setup, slow, ``func``, ``mbist``     +0.551 ns           +0.551 ns
sign-off setup, slow, ``shift``, ``capture``  +13.933 ns          +13.933 ns
sign-off setup, fast, ``func``, ``mbist``     +2.314 ns           +2.314 ns
sign-off setup, fast, ``shift``, ``capture``  +17.826 ns          +17.826 ns
sign-off hold, slow, every mode               +0.297 ns           +0.297 ns
sign-off hold, fast, every mode               +0.096 ns           +0.096 ns
hold-buffer area (limit 2%)                   1.38%               1.38%
============================================  ==================  ==================

Of the four nets named above, the highest ratio that sign-off's check now reads below Metal5 is 132
(net2263 at partition 0, on Metal4).

Not run
-------

- Only sign-off's antenna and timing groups ran on the rebuilt top. DRC, LVS, power, drop and the
  functional checks were not rerun, nor the shift configuration, which shares this layout.
- The kit's stricter antenna deck on the merged GDS was not run.
- The hand-off views of the top were not rebuilt.
- The copy's two guards in the make rule (gate areas present, none left with a layer) failed by hand
  on an abstract without gate areas and on one with a second space before ``LAYER``, but no target
  keeps those bad inputs yet.

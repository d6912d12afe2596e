R03: die at 1.25:1, scan stitched, partition routed
===================================================

Commit 5a8a028, run from a clean checkout with ``make ci`` (21 steps passed, the swap time open). The
partition now goes on through its clock tree, routing and GDS, because the top's views are written from the
routed partition. The top stops after placement.

.. image:: pictures/R03-lzs_part-final.png
   :width: 55%
.. image:: pictures/R03-lzs_top-place.png
   :width: 40%

The die was nearly square in R02 (2,850 x 2,793 um) because the partition's cells need a core of about
1,150 um height at 66%. The flow now solves the partition's width and height from its cell area and the
1.25:1 aspect of the die, with the partitions in two columns around a 140 um AXI spine and a test spine of the
same width (the partitions are identical, so a 50 um test spine would leave 70 um edge channels against the
25 um limit). The history RAMs stack 250 um off the partition's east edge so that each one's band of logic is
open on both sides, which took the partition's global route from 11% to 5.3% of the die over capacity in a
trial, and the detailed router from 46 violations to none.

Scan chains are stitched by location after the first global placement: 8 partition chains of 792 to 793
flops and 32 full chains of 1,008 to 1,010 flops (top segment, lockup latch, partition segment). The scan
shift check moves a pattern through every chain at both levels with the five staggered scan clocks.

====================================  ===============  ===============  ===============  ===============
figure                                R02 lzs_part     R03 lzs_part     R02 lzs_top      R03 lzs_top
====================================  ===============  ===============  ===============  ===============
stage reached                         placement        GDS              placement        placement
die (um)                              1350 x 1157      1527 x 968       2850 x 2793      3243 x 2594
synthesized cells                     26,767           20,243           34,747           36,800
setup WNS, slow corner (ns)           +0.717           +0.197 routed    -0.099           -0.030
setup TNS (ns)                        0                0                -0.397           -0.039
hold WNS, slow corner (ns)            n/a              +0.070 routed    n/a              n/a
router DRC violations                 n/a              0                n/a              n/a
antenna violations                    n/a              0                n/a              n/a
utilization (cells over core less     61.4%            64.2% placed     71.1%            41.0% of core
SRAM)
scan chains                           none             8                none             32
====================================  ===============  ===============  ===============  ===============

The slack figures are the flow's own, at the slow corner with 5% derates and the specification's uncertainty,
on estimated (placement) or global-route parasitics. Sign-off's extraction has not run on these layouts yet.
The top's placement misses by 30 ps on four endpoints in the dispatcher's take decision. The equivalence
checker proves the placed netlists of both levels equal to the RTL, and early sign-off passes lock, sdc,
constrained and exceptions at both levels.

Open after this run: the swap time (307 to 309 cycles against 300, see ``signoff/pending``), the top's clock
tree and routing, and the mutant score of the bench (22 and 23 of 30, against 26).

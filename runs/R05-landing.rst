R05: landing checks at 73f1a48 and the second sign-off run of the partition
===========================================================================

Two runs decided the state of this landing. ``make ci`` ran from a clean checkout at commit 73f1a48 in about
35 minutes: 23 of 24 steps passed, and the failing one was the top's mutant step, whose pending row no
longer had anything under it (the bench now catches 26 of 30). The row is removed. The flow steps were then
repeated at the head of the branch (the ECO that keeps Metal1 off the SRAM edges) and passed. The sign-off
command ran every check on the partition routed by the landing checks of commit 69bd79a.

.. image:: pictures/R05-lzs_part-final.png
   :width: 55%
.. image:: pictures/R05-lzs_top-place.png
   :width: 40%

Partition sign-off, commit 69bd79a, against R04:

::

    PASS  design size structure placement equiv antenna bench crossings grid rtl routing coverage
          parasitics corners lvs macros power exceptions constrained ir sdc
    FAIL  slack        setup/func/slow: -0.008 ns, word_write to u_history_odd.u_macro/A_MEN; 1 endpoint
                       hold/func/fast: -0.015 ns, job_data[115] to job_data_q[115]; 1 endpoint
    FAIL  electrical   slew: 2 pins over; worst rebuffer5895/A 2.557 ns (at most 2.507)
    FAIL  drc          rule/M1.e: 10 markers along SRAM edges
    FAIL  clocks       port_skew/shift/slow/scan_clk: 1.368 ns (at most 1.2); 159 of 2794 port registers
    FAIL  gatesim      final/test=shift: output word for tunnel 0 seq 49152 with no job of it waiting
    OPEN  mutants      24 of 30 caught over all modules
    ERROR record       runs/signoff.csv has no row for lzs_part
    SIGNOFF FAIL lzs_part (not signed off): 21 passed

==================================  ============  ============
figure                              R04           R05
==================================  ============  ============
checks passed                       18            21
setup WNS, slow corner (ns)         -0.090        -0.008
hold WNS, fast corner, func (ns)    +0.014        -0.015
hold WNS, shift (ns)                -0.820        -0.028
slew pins over the limit            11            2
static IR drop                      0.051%        passes
LVS                                 not run       passes
DRC                                 not run       10 markers
==================================  ============  ============

The clock-tree stage's hold repair in the shift mode took the shift hold from -0.82 ns to -0.03 ns. The
remaining port skew in shift comes from the same cause: one scan clock drives the ring tree and the core tree,
and the ring-clock port registers sit about 1.4 ns ahead of the core tree's mean. The M1.e markers come from
Metal1 wires along the SRAMs' edges; the ECO stage now keeps Metal1 off a band round each SRAM and routes
those nets again (commit 8ca854b), which no sign-off run has checked yet. The shift run of gatesim now leaves
outputs unjudged while the chains shift, but with the top as RTL around the partition's netlist, the output
merger's own assertions still fire on the random words the shifting partition drives.

Landing checks, commit 73f1a48 (flow figures at the slow corner):

==================================  ==================  ==================
figure                              lzs_part            lzs_top
==================================  ==================  ==================
stage reached                       GDS                 placement
die (um)                            1541 x 979          3271 x 2617
synthesized cells                   20,341              37,727
setup WNS (ns)                      +0.644 routed       +0.480 placed
hold WNS, slow corner (ns)          +0.253 routed       n/a
router violations                   0                   n/a
scan chains                         8 of 792 to 793     32 of 1,007 to 1,009
throughput, bytes per 1,000 cycles  7,997 (bench)       (same run)
mutants caught (all)                24 of 30            26 of 30
==================================  ==================  ==================

Not run: a whole sign-off run of the top (the top's clock tree and routing are not finished), the shift-power
configuration of either level, flat timing across the hierarchy (no routed top), the hold-buffer area of the
top.

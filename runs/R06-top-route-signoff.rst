R06: the top routed, and sign-off of both levels in every mode
===============================================================

This run takes the top through its clock tree, routing and GDS for the first time, and runs the sign-off
command at both levels in all four modes and in both shift-power configurations. ``make ci`` ran from a
clean checkout at commit 358aa3e, through detailed routing at both levels: all 33 steps passed in 41 minutes. The partition's
layout is the one built since 8ca854b and is unchanged in this run. The top's layout was built by the
flow at commit 6b572d8, and nothing in its flow changed after it.

.. image:: pictures/R06-lzs_top-final.png
   :width: 48%
.. image:: pictures/R06-lzs_part-final.png
   :width: 48%

The top's routing
-----------------

The earlier trials had stopped at 554 and 2,306 router markers, with a global-route overflow of 6,900 to
17,900. Three causes were found on the congestion map of the last trial, and all three fixes went into one
run. The placer had put 6,900 of the top's cells into the two spines, and their nets ran back along the
spines to the street, so soft placement blockages now keep logic out of both spines (open for 40 um at the die
edge, for the port buffers). The top's grid joined every Metal1 rail to the 12.5 um TopMetal1 straps with a
via stack as wide as the strap, which closed Metal2 and Metal4 under 25 of every 60 um. The stacks are now four
cuts wide, and Metal2's capacity rose from 237,468 to 344,454 tracks. The AXI pins stood on every track of the
spine, and the earlier spread put all the overhang on one side, so they are now centred in a span 25 um past
the spine on each side. The last five tracks of overflow, at the partitions' pin edges, went with global-route
adjustments of 0.25 on Metal2 and 0.05 on Metal3.

==========================================  ======================  ======================
figure (flow, slow corner, nominal RC)      last trial (62564d8)    R06 (6b572d8)
==========================================  ======================  ======================
global route overflow                       17,856                  0
detailed route violations                   2,306 at the 30 min     0 after 2 minutes
                                            bound
setup WNS after placement / tree / final    -0.186 / +0.022 / -     +0.454 / +0.512 / +0.668
hold WNS, final                             -                       +0.253
hold buffers                                222                     1,447
antenna nets (router's check)               174                     0
==========================================  ======================  ======================

The first sign-off look at the routed top found a shift-mode setup miss of 0.10 ns on the ring link from
partition 0 to partition 1 and a removal miss of 0.05 ns on ``ring_rst_n`` in capture mode. The top's ECO
stage now repairs shift setup with the functional margin and puts a delay cell after ``ring_rst_n``. Sign-off
then counted two antenna nets into the partitions at ratios of 233 and 215 against 200, because it counts the
Metal2 below a partition's pin that the router's own check leaves out. The ECO stage repairs antennas with a
50% margin and routes again. The scan outputs missed a 4 ns functional output budget by up to 0.14 ns,
since they leave the partitions' last flops 6.2 ns after the edge and cross half the die, so they now get
5 ns of the period in functional and MBIST mode (3 ns outside).

Constraints and configuration
-----------------------------

Flat timing across both levels showed that a shift-mode bound written ``-to`` the partitions' pins does not
apply when the partitions are read flat (-2.35 ns there). The bound now names those pins with ``-through``
and starts from every other scan clock, which also covers the ring link between partitions. The top's
sign-off configuration got its structure entries (the lockup latches, the fixed AXI fields and
``axi_rlast``), its crossing entries, the five scan clocks declared related, the lockup latches' data input
held in the functional comparison, and the output merger's buffer array left to the project's equivalence
run, since the sign-off's RTL reader does not pair its registers with synthesis's. The top's power checks
take each partition's power from the partition's own runs, 48.2 mW in functional mode and 13.0 mW in shift.
The partition's shift-power run clocks the core at the 40 ns shift period, as the power check requires.

Two RTL changes were called for, both assertions only, with byte-identical netlists at both levels. The
top's checks on partition outputs (f4571e0) and the engines' checks on lane inputs (3f81ce2) now stand down in
test mode, where the stitched chains load random words. The first failed the partition's gate-level shift
run, and the second the top's shift-power run. The RTL is frozen at 3f81ce2: a later RTL change needs a
reason from a sign-off report, a review finding or a failing test.

Sign-off of the partition
-------------------------

Whole run of ``signoff/lzs_part.toml`` with ``--record`` (build/signoff/lzs_part). It started at commit
0762b2a, and 3f81ce2 (assertions only) landed while it ran.

::

    PASS  lock design size structure equiv rtl crossings placement macros grid routing antenna
          power ir drc lvs corners parasitics slack clocks electrical sdc constrained exceptions
          bench coverage gatesim
    OPEN  mutants      25 of 30 caught (83.3%, at least 85)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lzs_part (not signed off): 27 passed; open: mutants

==================================  ==================  ==================
figure                              R05                 R06
==================================  ==================  ==================
checks passed                       21                  27
setup WNS, slow corner (ns)         -0.008              +0.496
hold WNS, fast corner (ns)          -0.015              +0.033
DRC markers                         10                  0
static IR drop, functional          passes              0.052%
power, bench workload               -                   48.2 mW
coverage, lines and branches        -                   99.9% and 99.5%
mutants caught                      24 of 30            25 of 30
==================================  ==================  ==================

The shift configuration (``signoff/lzs_part_shift.toml``, build/signoff/lzs_part_shift, with ``--record``)
passes the same 27 checks. Its power is 13.0 mW on the bench's shift run with the core at 40 ns, and its drop
0.018% on VDD and 0.008% on VSS. Its mutant check failed rather than stood open, since its own pending row
(``lzs_part-shift:mutants``) was written after the run had read the list; the score is the same 25 of 30.

Sign-off of the top
-------------------

Every check but DRC, with ``--record`` (build/signoff/lzs_top), on the top built at 6b572d8 and the RTL of
3f81ce2. A whole run that began earlier on the same layout was stopped in its DRC step, so DRC ran on its own
afterwards (build/signoff/lzs_top-drc).

::

    PASS  lock design size structure equiv rtl crossings placement macros grid routing antenna
          power ir lvs corners parasitics slack clocks electrical sdc constrained exceptions
          bench coverage mutants
    FAIL  gatesim      0 of 18: lzs_sram_2p_256x32.sv:86, bist_edge, at the first clock edge after a
                       random start (in u_part1, engine 0); the all-ones start passes
    FAIL  levels       lzs_part: build/signoff/lzs_part_shift/report.json says FAIL
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lzs_top (not signed off): 26 passed; failed: gatesim, levels; not run: drc

Both failures are now listed in ``signoff/pending``, which the run had read before those rows were written.
The top's gate-level runs simulate the partitions as RTL, and from a random start the SRAM wrappers'
assertions look at values from before the engine's reset has acted. The wrappers have no reset with which to
hold them off. ``levels`` asks for a passing run of the partition, whose runs end open on its mutant score.

==================================  ==================
figure                              lzs_top, R06
==================================  ==================
setup WNS, slow corner, ``func``    +0.650 ns
hold WNS, fast corner               +0.025 ns (``capture``, u_swap into partition 2)
hold WNS, fast corner, ``func``     +0.061 ns
power, bench workload               257.7 mW (partitions at 48.2 mW each)
static IR drop, six taps            0.56% VDD, 0.61% VSS (limit 1.3%)
LVS                                 13 of 13, the partitions as clean black boxes
coverage, lines and branches        99.9% and 99.1%
mutants caught                      28 of 30, control 18 of 20
cells placed / cell area            55,835 / 906,950 um2
==================================  ==================

The shift configuration (``signoff/lzs_top_shift.toml``) was run for power and drop once the engines' checks
stood down in test mode: 84.5 mW with the partitions at 13.0 mW each, and a drop of 0.20% on VDD and 0.22% on
VSS at the six taps. Its run of every check but DRC, with ``--record`` (build/signoff/lzs_top_shift), ends SIGNOFF PARTIAL: 26
checks pass, and gatesim and ``levels`` stand open on their pending rows.

Landing checks
--------------

``make ci`` at 358aa3e from a clean checkout, 41 minutes, 33 of 33 steps passed. The flow's own figures at
the slow corner and the project's checks on the routed levels:

==================================  ==================  ==================
figure                              lzs_part            lzs_top
==================================  ==================  ==================
stage reached                       GDS                 GDS
setup / hold WNS, final (ns)        +0.649 / +0.252     +0.668 / +0.253
router violations                   0                   0
hold-buffer area (limit 2%)         0.68%               1.22%
utilization, routed                 65.7%               -
widest plain channel                -                   24.7 um
scan chains                         8 of 792 to 793     32 of 1,007 to 1,009
equivalence, final netlist          proved              proved
==================================  ==================  ==================

Flat timing of both routed levels (``make check-flat-timing``), with each partition instance on its own SPEF,
passes in all four modes: worst register setup +0.364 ns (``func``, slow) and worst hold +0.016 ns
(``capture``, fast). Port paths are printed there but judged only by each level's own sign-off, because a
flat design takes the core clock's mean arrival over the partitions' registers too, which moves the port
budgets (``in_ready`` and ``out_*`` hold read -0.017 ns flat at the fast corner).

Not run or open
---------------

- The top's DRC: its run on its own (build/signoff/lzs_top-drc) had not ended when this record was written.
  Its finished decks give 593 markers: NW.b1 504 (well spacing, gaps of about 1.7 um between NWells in the street's
  west half, between y 1,000 and 1,613 um), and M2.d 45 and M4.d 44 (minimum metal area, along the partitions' pin edges at y 1,000 and
  1,617 um). The main deck's front and back end found none. Two extra decks were still running. The
  causes have not been examined yet; the item stands open in ``signoff/pending``.
- The top's gate-level runs (0 of 18) and, through ``levels``, the partition's mutant score (25 of 30, bar
  26): both listed in ``signoff/pending``.
- Capture-mode hold at the top is thin (+0.025 ns at the fast corner), since no stage of the flow repairs hold
  in capture mode.
- The swap time meets its 300 cycles with no margin.
- No fault was injected into an SRAM in the top bench, so MBIST fail flags are only tested in the unit bench.

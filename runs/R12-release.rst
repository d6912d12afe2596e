R12: release 1.2 at 7d30200, the partition under its utilization limit
=====================================================================

This run is the release run of version 1.2 at commit 7d30200. Run R11 (commit e1e8df8) had signed off all four
configurations, but the partition's utilization after routing was 66.6%, over the specification's 66%. Commit
7d30200 brings it to 65.0% with three flow changes and no RTL change, and this run rebuilt both levels from a
clean checkout and signed them off again.

Utilization
-----------

The buffer trees of ``scan_en`` and the core reset (run record R11) added 7,190 um2 to the partition. Three trial
builds of the partition, each routed to GDS at four threads, found where the area could come back:

- Leaves of 2x and 4x above them (in place of 4x and 8x) took the routed cell area from 618,064 to
  613,721 um2 (66.2%), not the 7,400 um2 that the trees' own cells give, since the rest of the layout moved by
  about 3,000 um2 between builds.
- Leaves of 1x, 2x above them and 8x at the third level gave 612,084 um2, 66.005%, still over. The hold repair
  had added 1,199 cells (8,863 um2, 1.45%): at routing it found 100 scan paths (a flop's output to the next
  flop's scan input) short by up to 0.11 ns against its 0.1 ns aim and strung about six 1x buffers on each.
- The repair's list of cells not to use barred ``sg13g2_dl*``, meant for the latches, which also barred the
  kit's delay cells. With the latches named alone (``sg13g2_dlh*``, ``sg13g2_dll*``) the hold repair used 27
  delay cells and 440 buffers (4,567 um2, 0.76%), and the routed cell area fell to 602,831 um2, 65.0%.

The same change at the top gave 7.32% of hold buffers in a trial (4,668 buffers and 133 delay cells), so the top
keeps its list; its hold buffers are 1.07% at this run.

The first trial of the last settings failed the sign-off's capacitance limit on one pin in every mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_engine[0].u_engine.u_history_odd.u_macro/A_DOUT[4] 65.82 fF (at most 64)

The net ran 163 um from the SRAM's data output to a 1x buffer that timing repair had placed near its loads; the
flow's nominal extraction read 58.4 fF, under the limit, and the electrical repair does not buffer a block's
outputs. The routed functional ECO (``flow/eco.tcl``) now first buffers every block output loaded over 85% of
its limit on the flow's extraction, with a 4x buffer just past the SRAM's keep-out on the way to its loads
(``flow/block_outputs.tcl``, settings in ``flow/lzs_part/eco.tcl``), and routes those nets again. In this run
it buffered two outputs::

    g_engine\[0\].u_engine.u_history_odd.u_macro/A_DOUT[4]: 58.4 fF of 64.0 fF, 163 um to its loads, buffer block_out_010887 at (673.8, 359.5)
    g_engine\[0\].u_engine.u_history_odd.u_macro/A_DOUT[0]: 56.2 fF of 64.0 fF, 170 um to its loads, buffer block_out_110888 at (605.0, 359.6)

The top does not run this step yet (its settings leave it out), since it was not tried there.

The floorplan check's chain trace looked through buffers and inverters but not delay cells, and failed on the
first delay-cell layout (``chains: 8 of 8 chains stitched, lengths 188 to 793``); it now passes through them,
as the chain checks of the netlists already did. Flat timing's ``scan_mode`` trace does the same.

Trees
-----

The placement's tree report (``build/LEVEL/place/reports/place_trees.txt``) at this run::

    lzs_part
    _03082_: 2620 sinks, 0 on blocks
      level 0: 328 x sg13g2_buf_1, fanout 7 to 8
      level 1: 41 x sg13g2_buf_2, fanout 8 to 8
      level 2: 6 x sg13g2_buf_8, fanout 6 to 7
      root: sg13g2_buf_16 beside _16970_
      driver net: 6 tree inputs and 0 block pins
    scan_en: 6439 sinks, 0 on blocks
      level 0: 805 x sg13g2_buf_1, fanout 7 to 8
      level 1: 101 x sg13g2_buf_2, fanout 7 to 8
      level 2: 13 x sg13g2_buf_8, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 6 to 7
      driver net: 2 tree inputs and 0 block pins

    lzs_top
    _07302_: 4219 sinks, 0 on blocks
      level 0: 528 x sg13g2_buf_4, fanout 7 to 8
      level 1: 66 x sg13g2_buf_8, fanout 8 to 8
      level 2: 9 x sg13g2_buf_16, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 4 to 5
      root: sg13g2_buf_16 beside _37855_
      driver net: 2 tree inputs and 0 block pins
    scan_en: 6912 sinks, 4 on blocks
      level 0: 864 x sg13g2_buf_4, fanout 7 to 8
      level 1: 108 x sg13g2_buf_8, fanout 8 to 8
      level 2: 14 x sg13g2_buf_16, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 7 to 7
      driver net: 2 tree inputs and 0 block pins

The smaller buffers make the partition's trees slower. Flat timing in capture::

    PASS flat timing capture/slow: setup 15.696 ns, hold 0.259 ns on register paths (...), scan_en: setup 15.716 ns,
      hold 1.142 ns at 32664 endpoints, tree 1.409 to 4.390 ns (top 1.409 to 2.373, partitions 1.916 to 4.390,
      within the budget of 5.000)
    PASS flat timing capture/fast: setup 17.711 ns, hold 0.086 ns on register paths (...), scan_en: setup 18.752 ns,
      hold 0.621 ns at 32664 endpoints, tree 0.735 to 2.017 ns (top 0.735 to 1.234, partitions 0.959 to 2.017,
      within the budget of 5.000)

The latest ``scan_en`` arrival rose from 3.53 ns (R11) to 4.39 ns, 0.61 ns inside the 5 ns budget; a tree that
grows by 13% in an ECO still meets it. The second level's 2x buffers drive up to 224 fF at a slew of 0.71 ns in
the reset tree, the slowest stage; 4x there would cost about 1,300 um2. The core resets in ``func``
(``flat_func_CORNER.trees.txt``) and ``scan_mode`` in capture (``flat_capture_CORNER.scan_mode.txt``)::

    slow  _07302_: setup: 4219 endpoints, delay 1.008 to 2.422 ns, worst slack 4.567 ns; hold: ... worst slack 0.973 ns
    slow  u_part0/_03082_: setup: 2620 endpoints, delay 1.237 to 3.033 ns, worst slack 3.693 ns; hold: ... 1.615 ns
    fast  _07302_: setup: 4219 endpoints, delay 0.423 to 0.988 ns, worst slack 6.428 ns; hold: ... 0.452 ns
    fast  u_part0/_03082_: setup: 2620 endpoints, delay 0.523 to 1.418 ns, worst slack 5.954 ns; hold: ... 0.670 ns
    slow  scan_mode: 20 loads, arrival 0.517 to 1.652 ns after the pin
    fast  scan_mode: 20 loads, arrival 0.217 to 0.662 ns after the pin

What ran
--------

``scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit 7d30200, with
``build/`` empty and the specification's limits beside the clone. The make began at 12:15; both levels' GDS were
done by 12:40, and the partition's two sign-off runs ended at 13:11 (``lzs_part_shift``) and 13:15
(``lzs_part``). The landing checks shared the host from 12:20. The partition's layout is byte-identical to the
last trial build of the same settings. Excerpts of the partition's functional run::

    PASS  electrical   37 of 37 items passed, 1372 s
    PASS  slack        84 of 84 items passed, 1374 s
    PASS  gatesim      22 of 22 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 3071 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/lzs_engine_prefetch.sv:49: g_engine[0].u_engine.u_prefetch.flight_1 is never reset
            note: survivor 19 (all): rtl/lzs_engine.sv:860: u_mbist.bist_active stuck at 0 in '!bist_active', in the logic of g_engine[1].u_engine.heads_b_en
            note: survivor 21 (all): rtl/lzs_engine.sv:433: g_engine[0].u_engine.compare_closes is never reset
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.0283e+05 power_mw=47.889 period_ns=8 setup_slack_ns=0.25663 hold_slack_ns=0.086234

``lzs_part_shift`` gave the same: ``SIGNOFF PASS lzs_part-shift: 29 passed``. The sign-off command on this
machine (1.6d) now sets mutant 23 aside by a rule of its own rather than by a proof with a CPU budget, so the
partition's score by its own bench (27 of 30, 90%, bar 85%) no longer depends on the host's load.

The project's own checks in the same make::

    PASS hold-buffer area lzs_part: 4567 of 602827 um2 of cells is 0.76% (limit 2%), 440 cells named hold* and 27 other delay cells
    PASS hold-buffer area lzs_top: 9872 of 920768 um2 of cells is 1.07% (limit 2%), 1309 cells named hold* and 2 other delay cells
    PASS utilization: 65.0% of 927335 um2 (limit 66% after routing)
    PASS chains: 8 of 8 chains stitched, lengths 792 to 793
    PASS capture lzs_part: 6339 bits compared on 8 chains, all match (3181 captured, 3158 held behind closed clock gates), seed 1
    PASS capture lzs_top: 32264 bits compared on 32 chains, all match (19807 captured, 12457 held behind closed clock gates), seed 1
    PASS swap time: 9 swaps, longest 300 cycles, 8 with both histories full at most 300 (limit 300)
    PASS flat timing func/slow: setup 0.257 ns, hold 0.270 ns on register paths (...)
    PASS flat timing func/fast: setup 2.379 ns, hold 0.086 ns on register paths (...)
    PASS flat timing (routed): every run of func shift capture mbist at slow fast

Release runs
------------

``make release-CONFIG`` ran on the same build as soon as the make's own run of that configuration had written
its figures::

    lzs_part         SIGNOFF PASS lzs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

They began at 13:15 and 13:11 and ended at 13:52 and 13:49.

The top's two sign-off runs in the make began at 13:15 and ended at 15:22 (``lzs_top``) and 15:23
(``lzs_top_shift``)::

    SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: synth_cells=37529 cell_area_um2=9.2077e+05 power_mw=258.69 setup_slack_ns=0.28674 hold_slack_ns=0.099882

The top's worst setup, +0.287 ns at the slow corner in ``func``, is on the path from a lockup latch
(``g_lockup[3]``) into partition 0's scan input, against +0.567 ns at R11; its hold is +0.100 ns. Its mutant
score for the control logic is 17 of 20. The top's release runs began at 15:22 and 15:23 and were still running
when this record was written, so they are not part of it; the make's hand-off and electromigration checks were
also still running. The top's rows of ``runs/signoff.csv`` are this run's, recorded by the make's ``--record``
runs.

Landing checks
--------------

The landing checks (``.ci/run`` with an empty ``HOME``) ran in a clean clone at 7d30200 beside the release make
and ended ``ci: 34 passed, 1 failed``. The failure is a bad input of the hand-off check: the swapped-corner run,
which reads the fast corner's shift SDC at the slow corner, came out 0.008 ns from the good inputs, under the
check's 0.010 ns tolerance, so the check passed it::

    shift    slow   setup            16.702610    16.710877  +0.008267
    FAIL check-handoff-bad: corner_swapped did not fail as it should

The fast corner's func and capture SDCs read at the slow corner came out 0.000 and 0.0083 ns apart too. On this
layout the partition's corner SDCs differ by less than the tolerance, so this bad input cannot fail the check.
It stays in and is listed in ``signoff/pending`` as open; a bad input that the tolerance cannot hide has not been
written.

Partition setup
---------------

The partition's functional setup at sign-off is +0.257 ns, against +0.264 ns at R11 and +0.496 ns at R10. Its
worst path runs from ``swap_engine_q`` through a string of rebuffers to engine 1's odd history RAM data input
``A_DIN[7]``, where an ``a221oi_1`` drives 80 fF at a slew of 1.61 ns and the next ``o21ai_1`` drives a 127 fF
wire to a buffer beside the RAM (1.74 ns). The flow's own final report gives that level +0.646 ns; the
difference is in these two weak cells on long wires, which the sign-off's maximum RC reads slower. Three
layouts with the trees (R11, a trial of R12's tree sizes without delay cells, and R12) read +0.249 to
+0.264 ns, so the loss against R10 is not noise between runs. It is not repaired in this release.

Results against R11
-------------------

================================================  ========================  ========================
figure                                            R11 (e1e8df8)             R12 (7d30200)
================================================  ========================  ========================
partition utilization after routing               66.6% (limit 66%)         65.0%
partition cell area                               618,064 um2               602,827 um2
hold-buffer area, partition / top                 0.84% / 1.97%             0.76% / 1.07%
partition setup, slow / hold, fast                +0.264 / +0.080 ns        +0.257 / +0.086 ns
scan_en tree, slow corner (flat timing)           1.86 to 3.53 ns           1.41 to 4.39 ns
scan_en in flat timing, setup / hold              +16.7 / +0.533 ns         +15.7 / +0.621 ns
flat timing, setup / hold on register paths       +0.262 / +0.081 ns        +0.257 / +0.086 ns
partition mutants by its own bench                26 of 30 (23 a survivor)  27 of 30 (23 set aside)
partition power, functional                       48.0 mW                   47.9 mW
================================================  ========================  ========================

The layout pictures are ``runs/pictures/R12-lzs_top-layout.png`` and ``runs/pictures/R12-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R12 BUILD=...`` from this run's build, with fonts, after the make.

Not run or open
---------------

- ``check-handoff-bad``'s swapped-corner bad input passes the check (above); listed in ``signoff/pending``.
- The top's two release runs and the make's last hand-off and electromigration checks had not ended.
- The top's functional setup fell from +0.567 ns (R11) to +0.287 ns; not traced further.
- The partition's functional setup is 0.24 ns under R10's (above).
- The latest ``scan_en`` arrival is 4.39 ns against the 5 ns budget.
- The block-output buffering of the routed ECO runs in the partition only.
- The partition's models mix two revisions of the cell library for the ``scan_en`` checks; the top's own
  hand-off models carry no ``scan_en`` checks. The electrical repair's noise estimate flags reset tree nets;
  the sign-off does not judge it. Metal density and fill, ``scan_mode`` timing (at most 1.65 ns at the slow
  corner) and the swap's 300 cycles with no margin stay as in R11.

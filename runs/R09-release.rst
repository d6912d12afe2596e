R09: release 1.0, sign-off of both levels from a clean checkout
===============================================================

This run is the release run of version 1.0. It rebuilt both levels from a clean checkout at commit d81fa34,
ran the sign-off command on all four configurations with the project's own checks and the hand-off views
(``make signoff``), and then ran ``signoff run --release`` on each configuration. Since R08 the SRAM wrappers'
assertions stand down while scan shifts and for two cycles after (commit 9120c66), the hand-off SDC is written
per mode and corner and checked in the sign-off's timer (run record "R08: the hand-off SDC per corner"), and
the interface document's MBIST procedure drains the input before disabling. The synthesized netlists are
byte-identical to R08's.

What ran
--------

``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at d81fa34, with ``build/`` empty and the
specification's limits beside the clone, so that the lock check compared them. Synthesis ended at 12:09, both
levels' GDS and views at 12:18, the partition's two sign-off runs at 12:35, the top's two at 13:25, and the
whole make at 13:28, 79 minutes after it began. The summary::

    sign-off runs (build/signoff/<configuration>.log):
      lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      lzs_top          SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      lzs_top_shift    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` was empty. Excerpts of the top's functional run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        90 of 90 items passed, 1216 s
            note: timed by the project's Liberty views as given, not flat: lzs_part
    PASS  ir           2 of 2 items passed, 2198 s
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
    PASS  gatesim      18 of 18 items passed, 2387 s
    PASS  drc          3 of 3 items passed, 2789 s
            note: black boxes, not checked inside: lzs_part (passed in .../signoff/lzs_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3005 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=37537 die_area_um2=8.5612e+06 power_mw=259.23 setup_slack_ns=0.55109 hold_slack_ns=0.095643

and of the partition's functional run::

    PASS  drc          3 of 3 items passed, 845 s
    PASS  gatesim      20 of 20 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1280 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    figures: synth_cells=20335 die_area_um2=1.5088e+06 power_mw=48.196 setup_slack_ns=0.49601 hold_slack_ns=0.054099

The mutant checks caught 27 of 30 in the partition (19 of 20 in control logic) and 28 of 30 in the top (17 of
20). The partition's survivors were mutants 6, 19 and 21 (a prefetch flag and a compare flag never reset, and the
heads RAM's port-B enable during BIST) and, among control mutants, a word-write flag never reset. The top's were
a stuck port-B write in a heads RAM wrapper, a stuck BIST write in the tunnel-state RAM wrapper, and three in
control logic of the tunnel state and the engine's output. The top's shift run drew the same figures and passed
its DRC at 2,959 s.

The project's own checks in the same make all passed::

    PASS swap time: 9 swaps, longest 300 cycles, 8 with both histories full at most 300 (limit 300)
    PASS chain lengths: 32 chains of 1007 to 1009 flops, 0.2% apart (limit 10%)
    PASS scan lzs_top: 32 chains shift their pattern through exactly their defined lengths (1577 shifts)
    PASS hold-buffer area lzs_part: 5891 of 610838 um2 of cells is 0.96% (limit 2%), 800 cells named hold* and 2 other delay cells
    PASS hold-buffer area lzs_top: 12594 of 915526 um2 of cells is 1.38% (limit 2%), 1673 cells named hold* and 2 other delay cells
    PASS utilization: 65.9% of 927335 um2 (limit 66% after routing)
    PASS channels: 0 of 8 edge channels over 25.0 um, widest 24.7 um
    PASS flat timing (routed): every run of func shift capture mbist at slow fast
    PASS handoff pins lzs_part: 640 pins (331 in, 309 out) agree in the netlist, the abstract (2 supply pins besides) and 3 Liberty models
    PASS handoff pins lzs_top: 686 pins (295 in, 391 out) agree in the netlist, the abstract (2 supply pins besides) and 3 Liberty models
    PASS handoff timing lzs_part: 24 figures agree with those at sign-off within 0.010 ns (largest 0.000001)
    PASS handoff timing lzs_top: 24 figures agree with those at sign-off within 0.010 ns (largest 0.000001)

with reset from X on RTL and netlist at both levels, the chain definitions and the flush of the partition's 8
chains, and the floorplan checks of both routed levels. Flat timing across both levels gave +0.384 ns of setup
and +0.048 ns of hold on register paths. On the top's ports, judged by the top's own budgets, flat timing reads
-0.028 ns of hold at the fast corner in ``func`` and ``mbist``: a port path of the flat netlist with no chip
around it, which the check reports and does not judge; the top's sign-off times the same ports at +0.096 ns
against its budgets.

Release runs
------------

After the make, ``signoff run signoff/CONFIG.toml --release -j 4 --out build/signoff-release/CONFIG`` ran on
each of the four configurations side by side, on the same build::

    lzs_part         SIGNOFF PASS lzs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_top          SIGNOFF PASS lzs_top: 31 passed; not applicable: frozen, rebuilt, faults
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release runs ended after 19 minutes and the top's after 33, with the four runs side by side and
the landing checks beside them. At a release the mutant check counts the partition's bench apart from the top's:
the partition's score by the top's bench alone was 26 of 30 (86.7%, bar 85%) with mutant 23 set aside, and 19
of 20 in control logic; the top's was 28 of 30 and 17 of 20. Its DRC noted::

    PASS  drc          3 of 3 items passed, 1404 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

so the kit's optional rule decks were not run on either level. Gate-level runs passed 20 of 20 and 18 of 18.

The landing checks (``.ci/run``, with an empty ``HOME``) ran in another clean clone at d81fa34 beside the
release runs and passed, ``ci: 33 passed, 0 failed``, in 39 minutes.

Results against R06 and R08
---------------------------

================================================  ========================  ========================  ========================
figure                                            R06                       R08                       R09 (release)
================================================  ========================  ========================  ========================
partition sign-off, functional and shift          OPEN (mutants 25 of 30)   PASS, 29 checks           PASS, 29 checks
top sign-off, functional and shift                FAIL                      FAIL (antenna, gatesim)   PASS, 30 checks
partition setup, slow, every mode                 +0.496 ns                 +0.496 ns                 +0.496 ns
partition hold, fast, every mode                  +0.033 ns                 +0.054 ns                 +0.054 ns
partition mutants, all / control                  25 of 30 / 19 of 20       26 of 30 / 19 of 20       27 of 30 / 19 of 20
partition gate-level runs                         18 of 18                  20 of 20                  20 of 20
partition drop, functional / shift                0.052% / 0.018%           0.052% / 0.018%           0.052% / 0.018%
partition power, functional / shift               48.2 / 13.0 mW            48.2 / 13.0 mW            48.2 / 13.0 mW
top setup, slow                                   +0.650 ns                 +0.551 ns                 +0.551 ns
top hold, fast                                    +0.025 ns (capture)       +0.096 ns (every mode)    +0.096 ns (every mode)
top drop, functional (VDD / VSS)                  0.56% / 0.61%             0.57% / 0.62%             0.57% / 0.62%
top drop, shift (VDD / VSS)                       0.20% / 0.22%             0.20% / 0.22%             0.20% / 0.22%
top power, functional / shift                     257.7 / 84.5 mW           259.2 / 85.8 mW           259.2 / 85.8 mW
top LVS                                           13 of 13                  13 of 13                  13 of 13
top antennas                                      pass                      2 nets fail               pass
top gate-level runs                               0 of 18                   17 of 18                  18 of 18
top DRC                                           unfinished                0 markers (8,554 s)       0 markers (2,789 s)
top mutants, all / control                        28 of 30 / 18 of 20       28 of 30 / 18 and 17      28 of 30 / 17 of 20
flat timing, setup / hold on register paths       +0.364 / +0.016 ns        +0.384 / +0.048 ns        +0.384 / +0.048 ns
hold-buffer area, partition / top                 0.68% / 1.22%             0.96% / 1.38%             0.96% / 1.38%
utilization, widest plain channel                 65.7%, 24.7 um            65.9%, 24.7 um            65.9%, 24.7 um
hand-off timing, largest difference               not checked               0.017 ns (partition)      0.000001 ns
cells, partition / top                            20,341 / 37,355           20,341 / 37,545           20,335 / 37,537
================================================  ========================  ========================  ========================

The cell counts are the sign-off command's ``synth_cells``; the runs table gives the synthesis reports' counts
where they differ. The top's DRC took 2,789 s here against 8,554 s at R08, where three other runs shared the
machine; ``patience = 2`` was left as it was.

The layout pictures are ``runs/pictures/R09-lzs_top-layout.png`` and ``runs/pictures/R09-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R09`` from this build.

Flow figures
------------

The flow's final reports at the slow corner: partition setup +0.629 ns and hold +0.255 ns, top +0.620 ns and
+0.257 ns, no negative slack. The final congestion report of global routing gives the partition 77 tracks of
overflow (3 at most on one edge in either direction) and the top 1; detailed routing ended with 0 violations at
both levels. Earlier rows of the runs table give the partition 0 overflow; those logs were not kept, so whether
they read another report is not known. The top's wire length read 5,608,310 um here against 5,608,270 um in the
previous recorded run of the same netlist, so the top's routing is not bit-identical from run to run.

Not run or open
---------------

- DRC ran with the kit's SRAMs and, at the top, the partitions as black boxes; metal density and fill were not
  checked (``density was not checked``). The straps cover 17% of TopMetal2 over the top, under the technology
  LEF's minimum density of 25%; fill is left to the chip (integration notes, section Routing over the block).
- The power and drop figures are estimates: activity from a run without cell delays, the partition's power at
  the top taken from its own run, ideal taps, and the SRAMs' power from their data sheet.
- Electromigration, the drop with VDD fed on the TopMetal1 straps, and the timing of ``scan_en`` and
  ``scan_mode`` changes were not checked.
- The swap time meets its 300 cycles with no margin.
- The partition's release mutant score rests on mutant 23 being set aside by its rule: by the top's bench
  alone it caught 26 of 30 (86.7%) against the bar of 85%. Mutant 23 was counted as a survivor in an earlier
  run under heavy load, where the score fell to 25 of 30.
- The partition's survivors 6, 19 and 21, and 16 (the core reset synchronizer's test bypass stuck on), which
  survived the release run where only the top's bench counts, cannot be shown at the top's ports by any legal
  use: the flags are reloaded before first use or their readers are held off by reset flags, the top holds the
  partitions' inputs idle while their reset releases, and MBIST can start only once the top's 512-cycle sweep
  has ended. Their safety rests on that reasoning, not on a test.
- The top's DRC at a release left out the kit's optional rule decks (over 10,000 cells).

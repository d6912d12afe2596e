R10: release 1.1, supply taps, electromigration, scan enable and capture
=========================================================================

This run is the release run of version 1.1. Since release 1.0 (R09) the top has six supply taps per rail that
the chip reaches on TopMetal2 from the north and south edges, its drop analysis is fed at those taps, an own check
compares the supply grids' currents with the technology LEF's current density, capture mode times ``scan_en`` and
gives the top 0.20 ns of hold uncertainty between different scan clocks (150 ps of skew between their pins), and a
gate-level run loads, captures and unloads every chain of both routed netlists. The layout pictures left the
final stages, which no longer depend on ImageMagick's fonts. The RTL did not change.

What ran
--------

``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit 07916ea, with ``build/`` empty and the
specification's limits beside the clone, so that the lock check compared them. The make began at 21:08, both
levels' GDS and the partition's views were done by 21:35, the partition's two sign-off runs ended at 22:15 and
the top's two at 00:17, and the whole make at 00:29, 201 minutes after it began. The host was shared with other runs throughout,
with the landing checks, trial runs and, from 22:17, release runs beside it, which is why it took more than
twice as long as R09's make (79 minutes). The summary::

    sign-off runs (build/signoff/<configuration>.log):
      lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      lzs_top          SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      lzs_top_shift    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` was empty. Excerpts of the top's functional run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 2004 s
            note: timed by the project's Liberty views as given, not flat: lzs_part
    PASS  ir           2 of 2 items passed, 2626 s
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
    PASS  gatesim      18 of 18 items passed, 5633 s
    PASS  mutants      2 of 2 items passed, 7258 s
    PASS  drc          3 of 3 items passed, 7381 s
            note: black boxes, not checked inside: lzs_part (passed in .../signoff/lzs_part/report.json)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=37537 die_area_um2=8.5612e+06 power_mw=258.63 setup_slack_ns=0.49407 hold_slack_ns=0.097159

and of the partition's functional run::

    PASS  slack        84 of 84 items passed, 1722 s
    PASS  ir           2 of 2 items passed, 1770 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal1; VSS over its 26 pin shapes on TopMetal1
    PASS  gatesim      20 of 20 items passed, 2803 s
    PASS  mutants      2 of 2 items passed, 3153 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 23 (all): rtl/lzs_engine.sv:386: g_engine[1].u_engine.fetch_position is never reset
    figures: synth_cells=20335 die_area_um2=1.5088e+06 power_mw=48.196 setup_slack_ns=0.49601 hold_slack_ns=0.054092

The project's own checks in the same make::

    PASS capture lzs_part: 6339 bits compared on 8 chains, all match (3166 captured, 3173 held behind closed clock gates), seed 1
    PASS capture lzs_top: 32264 bits compared on 32 chains, all match (20099 captured, 12165 held behind closed clock gates), seed 1
    PASS flat timing capture/slow: setup 15.734 ns, hold 0.184 ns on register paths (...), scan_en: setup 2.236 ns, hold 0.358 ns at 32664 endpoints, tree 0.556 to 18.222 ns
    PASS flat timing capture/fast: setup 17.716 ns, hold 0.048 ns on register paths (...), scan_en: setup 13.786 ns, hold 0.148 ns at 32664 endpoints, tree 0.248 to 7.006 ns
    PASS flat timing (routed): every run of func shift capture mbist at slow fast
    PASS hold-buffer area lzs_part: 5928 of 610874 um2 of cells is 0.97% (limit 2%), 805 cells named hold* and 2 other delay cells
    PASS hold-buffer area lzs_top: 10221 of 911761 um2 of cells is 1.12% (limit 2%), 1354 cells named hold* and 2 other delay cells
    PASS swap time: 9 swaps, longest 300 cycles, 8 with both histories full at most 300 (limit 300)
    PASS chain lengths: 32 chains of 1007 to 1009 flops, 0.2% apart (limit 10%)
    PASS check-em lzs_part/func
    PASS check-em lzs_part/shift
    PASS check-em lzs_top/func
    PASS check-em lzs_top/shift
    PASS check-em-bad: the check failed a segment raised to 1 A and a via layer without a limit
    PASS handoff pins lzs_top: 686 pins (295 in, 391 out) agree in the netlist, the abstract (2 supply pins besides) and 3 Liberty models
    PASS handoff timing lzs_part: 24 figures agree with those at sign-off within 0.010 ns (largest 0.000001)
    PASS handoff timing lzs_top: 24 figures agree with those at sign-off within 0.010 ns (largest 0.000001)

The electromigration reports give, for the top at 1.25 times the functional run::

    layer            limit    rows  worst       mA net      x um     y um  what
    Metal1         1 mA/um  556848  0.246    0.108 VSS   1646.11  2589.30  wire, 0.44 um wide, segment 0.95 um
                                    0.417    0.108 VSS   1645.56  2589.45  pin VSS of u_swap.high_data\[39\]$_DFFE_PP0P_, 0.26 um wide
    TopMetal1     15 mA/um   20363  0.196   11.367 VSS    568.64  2597.80  via, 3.86 um wide, segment 5.88 um
    TopVia2      10 mA/cut   17828  0.189   22.736 VSS    570.60  2598.78  12 cuts (via6_7_12500_5000_2_6_1960_1960), 2 rows
    TopMetal2     16 mA/um   28283  0.332   26.525 VSS    588.10  2598.78  pin, 5 um wide, segment 15.00 um

and 0.205 at most in the partition; the contact layer has no limit in the LEF and is listed as not checked.

with reset from X on RTL and netlist at both levels, the shift flush of every chain of both levels, and the
floorplan checks of both routed levels. Flat timing gave +0.384 ns of setup and +0.048 ns of hold on register
paths; on the top's ports with no chip around them it reads -0.025 ns of hold at the fast corner in ``func``
and ``mbist``, which the check reports and leaves to the top's own sign-off.

Supply taps and drop
--------------------

Each tap is a TopMetal2 stub, 20 um wide, from its rail's strap to the die edge, where the abstract shows its
last 20 x 5 um as a pin. VDD stubs pass through 30 um gaps in the outermost VSS strap. The final stage lays
them out and writes their points, and the hand-off tap table fails when a configuration's ``power.sources``
differ from them. The drop runs fed the six taps per rail at their pin centres::

    VDD: 259.0 mW at 1.20 V, worst drop 6.76 mV (0.56%), average 5.92 mV
    VSS: 259.0 mW at 1.20 V, worst drop 9.28 mV (0.77%), average 8.54 mV
    rail tap layer           x um      y um  current mA   cells  worst drop mV  drop %
    VDD    1 TopMetal2    1620.60      2.50       30.07   77212          6.304   0.525
    VDD    5 TopMetal2    2700.60   2614.54       41.60   19513          6.755   0.563
    VSS    1 TopMetal2    1650.60      2.50       33.76   76513          9.282   0.774

In shift the top dropped 0.20% and 0.27%, and the partition 0.052% and 0.035% in functional mode and under 0.02%
in shift, all within their limits (1.3% and 0.3%).

VSS drops more than at R09 (0.62%), because the gaps cut the outermost VSS strap into four pieces at each edge.

Scan enable and capture skew
----------------------------

Capture mode no longer holds ``scan_en``. It is timed from the mean arrival of ``scan_clk_top`` with the port
budget of 0 to 18 ns, which the interface document's section Scan test turns into tester cycles. The top's
capture mode holds 0.20 ns of hold uncertainty between different scan clocks. The top's hold repair covered
the budget with 1,354 hold cells in all, 1.12% of its cell area, and its sign-off hold in capture was
+0.097 ns at the fast corner, as in every other mode. The cost of each further 50 ps, measured on the release-1.0 layout (trial T10), is in the
integration notes, section Scan clocks and lockup latches.

Release runs
------------

After the make, ``signoff run signoff/CONFIG.toml --release -j 4 --out build/signoff-release/CONFIG`` ran on
each configuration on the same build (``make release`` runs the same commands)::

    lzs_part         SIGNOFF PASS lzs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_top          SIGNOFF PASS lzs_top: 31 passed; not applicable: frozen, rebuilt, faults
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

The release target of 07916ea has a pattern rule on phony targets, which make does not apply, so it ran none
of the runs; the commands above were run with the corrected rule of commit 0b9b254. The partition's release
runs began at 22:54 and ended at about 23:35. The top's first release runs began before the make's top runs
had rewritten the recorded figures and failed only the record check, against R09's figures::

    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 2264, recorded as 2280 (within 0.02)
            fail exceptions: 22, recorded as 23 (within 0.02)
            fail timed_endpoints: 84872, recorded as 77964 (within 1.56e+03)

The figures moved because capture mode now times ``scan_en`` and no longer holds it by case analysis. Both
top runs were started again at 00:18, after the record, and passed at 01:12 and 01:14. At a release the
partition's mutant score by the top's bench alone was 26 of 30 (86.7%, bar 85%) with mutant 23 set aside, and
19 of 20 in control logic; the top's was 28 of 30 and 17 of 20. The kit's optional DRC decks were not run at
the release (``the kit's extra rules were not run: this is a release of over 10,000 cells``); the make's runs
ran them and passed.

Rebuild without fonts
---------------------

The first rebuild of release 1.0 on this host stopped at the top's final stage exactly as on the other machine
(``convert: unable to read font ''``), before any fonts were installed. At 07916ea no layout stage calls
ImageMagick. In a copy of this run's build, ``scripts/no_fonts.sh make final-part final-top`` reran both final
stages and the GDS merges with ImageMagick's configuration and the font folders hidden (``no_fonts: ImageMagick
lists no fonts``), and gave DEFs byte-identical to this run's. ``make run-pictures`` under the same script
failed before drawing, naming the font file. The release make itself ran with the fonts of the host, which the
landing checks' package install had added a minute after it began; ``make signoff`` was not repeated with the
fonts hidden.

The landing checks (``.ci/run``, with an empty ``HOME``) ran in another clean clone at 07916ea beside the
make and passed, ``ci: 35 passed, 0 failed``, in under two hours on the shared host.

Results against R09
-------------------

================================================  ========================  ========================
figure                                            R09 (release 1.0)         R10 (release 1.1)
================================================  ========================  ========================
partition sign-off, functional and shift          PASS, 29 checks           PASS, 29 checks
top sign-off, functional and shift                PASS, 30 checks           PASS, 30 checks
partition setup, slow / hold, fast                +0.496 / +0.054 ns        +0.496 / +0.054 ns
top setup, slow / hold, fast                      +0.551 / +0.096 ns        +0.494 / +0.097 ns
capture hold between scan clocks                  0.05 ns uncertainty       0.20 ns (150 ps of skew)
top drop, functional (VDD / VSS)                  0.57% / 0.62%             0.56% / 0.77%
top drop, shift (VDD / VSS)                       0.20% / 0.22%             0.20% / 0.27%
top power, functional / shift                     259.2 / 85.8 mW           258.6 / 85.9 mW
electromigration, worst ratio (top / partition)   not checked               0.42 / 0.21
scan_en in flat timing, setup / hold              not timed                 +2.24 / +0.148 ns
scan capture, bits compared                       not run                   6,339 and 32,264
flat timing, setup / hold on register paths       +0.384 / +0.048 ns        +0.384 / +0.048 ns
hold-buffer area, partition / top                 0.96% / 1.38%             0.97% / 1.12%
partition mutants, all / control                  27 of 30 / 19 of 20       26 of 30 / 19 of 20
top mutants, all / control                        28 of 30 / 17 of 20       28 of 30 / 17 of 20
hand-off timing, largest difference               0.000001 ns               0.000001 ns
cells, partition / top                            20,335 / 37,537           20,335 / 37,537
================================================  ========================  ========================

The layout pictures are ``runs/pictures/R10-lzs_top-layout.png`` and ``runs/pictures/R10-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R10`` from this build.

Flow figures
------------

The flow's final reports at the slow corner: partition setup +0.629 ns and hold +0.255 ns, top +0.572 ns and
+0.268 ns, no negative slack. The final congestion report of global routing gives the partition 77 tracks of
overflow and the top 3; detailed routing ended with 0 violations at both levels.

Not run or open
---------------

- DRC ran with the kit's SRAMs and, at the top, the partitions as black boxes; metal density and fill were not
  checked. The straps cover 17% of TopMetal2 over the top, under the technology LEF's minimum density of 25%.
- The power, drop and electromigration figures are estimates: activity from a run without cell delays, the
  partition's power at the top taken from its own run, ideal taps, and the SRAMs' power from their data sheet.
  The drop solver ties each tap to grid nodes up to about 15 um along its stub, so the stubs' own resistance
  is left out of the drop (by hand at most 0.15% on VDD).
- ``scan_mode`` changes are not timed; the procedure gives them two dead cycles against a measured tree of
  under 1.7 ns. ``scan_en`` reaches the partitions' flops through a string of about 40 buffers (up to 18.2 ns at
  the slow corner), which passes with 2.24 ns to spare but is no balanced tree.
- The partitions' timing views carry no ``scan_en`` arcs, so the top's own sign-off does not see ``scan_en``
  inside the partitions; flat timing does.
- The capture run starts memory-model registers at 0 and takes no timing; flops behind closed clock gates are
  compared with their loaded bit. Its bad inputs ran on the partition only.
- The swap time meets its 300 cycles with no margin.
- The partition's release mutant score rests on mutant 23 being set aside by its rule. In the make's run the
  analysis did not finish under the load of the other runs, mutant 23 counted as a survivor, and the score by
  the top's bench alone was 25 of 30 (83.3%, below the release bar of 85%; that run's bar is the combined 26 of
  30, which it met). The release run, on a lighter load, set it aside and scored 26 of 30. Survivors 6, 16, 19
  and 21 cannot be shown at the top's ports by any legal use (run record R09), which rests on reasoning, not a
  test.
- The GDS files of the rerun without fonts differ byte for byte from this run's, while their DEFs agree; a GDS
  header holds the time it was written, and the difference was not examined further.

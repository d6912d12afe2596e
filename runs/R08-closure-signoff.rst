R08: sign-off of both levels from a clean checkout
==================================================

This run rebuilt both levels from a clean checkout and signed them off after the closure work since R06:
hold repaired at the fast corner in every mode (R07), the partition's views timed on the sign-off's own
extraction, the SRAM wrappers' assertions armed after reset, the stuck-cell MBIST run and the partition's
own reset bench, the output merger's packed slot pointers, and the top's DRC causes and patience.

What ran
--------

``make -j3 signoff SIGNOFF_ARGS=--record`` started in a clean clone at 0afb4f5, with ``build/`` empty. The
open-items list was brought to f99f865 before the first sign-off run began, and to 867f65e (the top's DRC
rows dropped, ``patience = 2``) before the top's runs. Synthesis, layout and views of both levels took 38
minutes, and the whole make ended after 60 minutes::

    lzs_part         SIGNOFF FAIL lzs_part (not signed off): 27 passed; failed: mutants
    lzs_part_shift   SIGNOFF FAIL lzs_part-shift (not signed off): 27 passed; failed: mutants
    lzs_top          not run
    lzs_top_shift    not run

Both partition runs failed only on their open-items row: the mutant check caught 26 of 30, since it set
mutant 23 aside by its own rule, and a row that covers nothing fails (``nothing fails under the pending row
lzs_part:mutants: remove the row``). The row had been put back a few minutes earlier, when ``make ci`` under
heavier load caught 25 of 30 on the same draw with mutant 23 counted as a survivor.

Two faults of the Makefile showed. Under ``make -k`` the top's runs, which wait for the partition's, were
skipped once the partition's run failed (bb4d2b6 lets them go on and fails the summary instead), and the
hand-off chain definitions had no rule in a clean build (a51c572). The top's two configurations then ran in
the same build at bb4d2b6 with ``--record`` (``make -j2 signoff-lzs_top signoff-lzs_top_shift``), and the
views at a51c572.

The partition's bench since gained its own reset run (``tb/lzs_part_tb.sv``). Both partition configurations
ran whole again at bb4d2b6 with ``--record``, in the working build on a layout identical to the clean one
(same DEF and netlist content):

::

    lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 4004 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The partition's mutant check caught 26 of 30 in both configurations (mutant 23 counted as a survivor this
time), with the reset run catching the reset synchronizer's test bypass.

The top's runs at bb4d2b6 passed every check but antenna and one gate-level run::

    FAIL  antenna      0 of 1 items passed, 692 s
            fail nets: 2 nets break an antenna rule: net5166 on Metal4 at u_part1/swap_write_data[29]
            (ratio 320.17, at most 200.00), net5167 on Metal4 at u_part2/swap_write_data[29] (ratio 377.03)
    PASS  slack        90 of 90 items passed, 1927 s
    PASS  lvs          13 of 13 items passed, 2133 s
            note: black boxes, not checked inside: lzs_part (passed in build/signoff/lzs_part/report.json)
    PASS  ir           2 of 2 items passed, 1764 s

The two nets enter partition inputs whose abstract gives the gate area at Metal5, above the pin's Metal4, so
the router left the top's Metal4 out of their ratio. The fix and its check are in the run record "R08:
antennas at the partitions' inputs": the top's layout now reads a copy of the abstract whose gate areas name no
layer, the antenna check passes on the rebuilt top, and its timing is unchanged (setup +0.551 ns, hold +0.096
ns at the fast corner in every mode). The top's routing has therefore changed since its R08 sign-off runs.

The top's gate-level check passed 17 of 18 runs in both configurations::

    FAIL  gatesim      17 of 18 items passed, 7195 s
            fail final/test=shift: fails from ones: %Error: lzs_sram_2p_256x32.sv:83: Assertion failed in
            lzs_tb.dut.u_u_part3.g_engine[0].u_engine.u_history_even.a_write_b_read: port B reads address 0
            while port A writ[es it]

In the shift run the partition's flops shift scan data into the SRAM ports' enables and addresses, and the
wrappers' port checks, armed once reset has been seen, do not stand down in scan mode as the partition's other
checks do. The random starts and every functional run pass. This is listed in ``signoff/pending``.

The top's DRC passed, with the partitions and the kit's SRAMs as black boxes, in the shift configuration's run,
which ended after 143 minutes under the load of three other runs (its DRC finished at 8,554 s)::

    PASS  drc          3 of 3 items passed, 8554 s
            note: black boxes, not checked inside: lzs_part (passed in build/signoff/lzs_part/report.json)
            note: density was not checked
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL lzs_top-shift (not signed off): 26 passed; failed: gatesim, antenna; open: levels

Its other figures: shift power 85.8 mW with the partitions at their own runs' 13.0 mW, drop 0.22%, mutants 28
of 30 and 17 of 20 in control logic, coverage 99.9% of lines and 99.1% of branches. The functional
configuration's run ended after 149 minutes with the same verdict::

    PASS  drc          3 of 3 items passed, 8906 s
    SIGNOFF FAIL lzs_top (not signed off): 26 passed; failed: gatesim, antenna; open: levels

Its functional power is 259.2 mW with the partitions at their own runs' 48.2 mW, its drop 0.57% on VDD and
0.62% on VSS, mutants 28 of 30 and 18 of 20 in control logic. ``patience = 2`` gives each deck six hours, and
the longest took under two and a half hours here with three other runs beside it.

Results against R06
-------------------

================================================  =========================  =========================
figure                                            R06                        R08
================================================  =========================  =========================
partition sign-off, functional and shift          OPEN (mutants 25 of 30)    PASS, 29 checks (bb4d2b6)
partition setup, slow, every mode                 +0.496 ns                  +0.496 ns
partition hold, fast, every mode                  +0.033 ns                  +0.054 ns
partition mutants, all / control                  25 of 30 / 19 of 20        26 of 30 / 19 of 20
partition gate-level runs                         18 of 18                   20 of 20
partition drop, functional / shift                0.052% / 0.018%            0.052% / 0.018%
partition power, functional / shift               48.2 / 13.0 mW             48.2 / 13.0 mW
top setup, slow                                   +0.650 ns                  +0.551 ns
top hold, fast                                    +0.025 ns (capture)        +0.096 ns (every mode)
top drop, functional (VDD / VSS)                  0.56% / 0.61%              0.57% / 0.62%
top drop, shift (VDD / VSS)                       0.20% / 0.22%              0.20% / 0.22%
top LVS                                           13 of 13                   13 of 13
top antennas                                      pass                       2 nets fail (fixed since)
top gate-level runs                               0 of 18                    17 of 18
top DRC                                           unfinished                 0 markers (shift run)
flat timing, setup / hold on register paths       +0.364 / +0.016 ns         +0.384 / +0.048 ns
hold-buffer area, partition / top                 0.68% / 1.22%              0.96% / 1.38%
utilization, widest plain channel                 65.7%, 24.7 um             65.9%, 24.7 um
chains                                            32 of 1,007 to 1,009       32 of 1,007 to 1,009
================================================  =========================  =========================

The project's own checks on the clean rebuild all passed: reset from X at both levels on RTL and netlist,
chain definitions and the flush of every chain, chain lengths, hold-buffer area, the floorplan checks of both
routed levels, flat timing in every mode at both corners, and the swap time of 300 cycles. The layout pictures
are ``runs/pictures/R08-lzs_top-layout.png`` and ``runs/pictures/R08-lzs_part-layout.png``, drawn by ``make
run-pictures RUN=R08`` from the clean build.

Not run or open
---------------

- The top has no whole run that judged a passing partition run, and none on its antenna-fixed routing. Its
  ``levels`` rows were dropped from ``signoff/pending`` because the partition now passes; the next whole run
  of the top shows whether they hold.
- The partition's passing runs come from the working build at bb4d2b6, not from the clean one. Its layout is
  the clean build's (same DEF and netlists); only the bench and the open-items list changed.
- The hand-off timing check of the partition reads fast-corner hold 0.013 to 0.017 ns below sign-off, over
  its tolerance of 0.010 ns, because the hand-off SDC refers port budgets to the slow corner's reference pin
  and the partition's worst hold is now a port path. The top's hand-off timing was not rerun. Both are listed
  in ``signoff/pending``.
- By the top's bench alone, which binds at a release, the partition's mutant score is 25 of 30, under its bar.
- ``signoff run --release`` was not run.

R13: the three RTL repairs of release 1.2 and the functional peak
=================================================================

This run lays out both levels again after the repair of three faults of release 1.2 (commit 7d30200) that
tests at the top's ports and a reading of the crossings showed. It also takes the functional power, static
drop and electromigration figures of both levels over a window that holds the functional peak, and the
documents now state six behaviours of the interface that they had left open or given wrongly. Two of the
repairs change logic, so both levels were synthesized and laid out again. The partition signed off in both of
its configurations in ``make signoff`` from a clean checkout at commit a616503. The top misses hold in capture
mode, which is open, so this run is no release.

Landing checks
--------------

``.ci/run`` with an empty ``HOME`` in a clean clone at 0008cfa, with the open items of ``signoff/pending`` as
they landed, ended ``ci: 34 passed, 0 failed`` with one open item, flat timing's capture runs. The hand-off
check's swapped-corner bad input, open since R12, now fails the check as it should, so ``make checks-bad``
passes and its row left ``signoff/pending``.

RTL repairs
-----------

================================  =========================================  ==========================================
fault                             repair                                     test that failed before it
================================  =========================================  ==========================================
CONTROL 0 froze a job whose       while the input is closed, a skid beat of  bench run ``disable``: the job of tunnel
every beat had been taken, with   another tunnel changes places with a       200 was not done 4,000 cycles after
its last beat in the input skid   held head beat (commit b842643)            CONTROL 0, with 27 words out
behind a beat that only a swap
could let go
a reset of one domain alone       neither exchange word has a reset, and     ring unit bench: 8 errors, among them a
cleared an exchange word while    the core answers no exchange for 15        configuration of 1 05a where 1 0a5 was
the other side could still take   cycles after a core reset (commit          written, and the new check that a word
it                                ceb6988)                                   holds until taken
a core reset during MBIST fired   the wrappers' BIST-edge checks stand down  bench run ``mbist_reset`` at both levels:
the SRAM wrappers' BIST-edge      while the core reset is asserted and for   ``bist_edge`` failed at the first clock
check                             two cycles after (commit 32435d1)          edge of the reset
================================  =========================================  ==========================================

The exchange in the input register is decided from flops alone, so the dispatcher's late take signal still only
enables the head register. Beats of one tunnel never pass each other, and a skid beat that may open a job does
not pass a head beat that closes one of eight open jobs (bench case ``disable_order``). The three disabled-input
cases run as one bench run, since the top's configuration allows at most 12 runs. The 15-cycle hold after a
core reset moved partition 0's status snapshots against its heads sweep by a fraction of a ring cycle, so the
bench run ``reset_release`` now holds the reset for 53 cycles instead of 52; it still fails on a partition
whose core reset bypasses its synchronizer. The crossing entries of ``request_word`` and ``result_word`` in all
four configurations give the reason that now holds.

Functional peak
---------------

The workload run keeps its traffic and gains a window, 25,600 to 29,696 ns (512 cycles), in which every
128 cycles eight tunnels each deliver at least eight output words and a history moves on AXI. The bench
judges this at the top's ports and fails otherwise. On the whole run as the window it fails with no engine
busy in the first 128 cycles. Both levels' ``[power]`` tables take the window, so the drop runs and
``make check-em`` read the peak. The window holds 6.75 input bytes a cycle and one write-back of 94 beats.
An engine that loads a history does not compress, so only the write-back half of a swap falls inside.

Closing the new layout
----------------------

Three trial builds at four threads found what the repaired RTL needed beyond itself:

- With the RTL alone, the partition's chain 3 ended on a flop 1.1 mm from its ``scan_out`` pin behind two 2x
  inverters, which the partition's 4.0 ns budget for scan ports let stand. Its view's clock-to-output rose to
  4.87 ns, and the router's final report of the top read -0.267 ns on ``scan_out[27]``. The partition's scan
  ports now take the 5.6 ns budget of its other ports that face the top, in the constraints and in the sign-off's
  port budgets (commit 87ba448).
- With that budget, the repair on the global routes moved two cells of an engine's path 190 um from their
  neighbours, off supply rails it judged to sag, and the detailed route read -2.5 ns on that path. That repair
  now moves no cell (commits f70be54 and cf0a6cd).
- The partition's sign-off then failed the slew limit on one net in every mode: a 1.27 mm net from one 8x
  inverter to the BIST data inputs of both history RAMs of engine 1, 0.647 ns against 0.595 ns, which the
  flow's extraction read at 0.318 ns with the same capacitance. The routed ECO now puts a 4x buffer beside each
  block whose inputs hang on a routed net over 1,000 um (commits 4cb0c7d and 6ec52c9); in this run it placed
  29 of them, all on BIST, enable and address nets of the SRAMs.
- The top's sign-off failed its port-buffer check on ``scan_clk_p1``, which met its two clock muxes with no
  buffer. The tree builder grows no tree for two sinks, and timing repair took out the buffer that placement
  had given the port, since functional mode times the scan clocks as idle inputs. The clock tree stage now
  keeps one buffer at each scan clock port, held from later repair (commits 80f26ac and 386e2cd).

- The first make of this release failed the partition's port skew of ``clk`` in ``func`` and ``mbist``:
  ``swap_write_data_q[52]`` took its clock at 2.816 ns against a mean of 2.064 ns, over the 0.5 ns bound. The
  tree builder had left a 2x buffer (``clkbuf_8_65__f_clk``) on 998 um of clock wire, where the tree's other 2x
  buffers drive at most about 210 um. The routed ECO's shift stage now gives such a buffer the 8x master and
  routes its nets again (commit a616503). The trial at that commit read the partition's clocks, slack and
  limits as passing, with setup +0.450 ns and hold +0.044 ns.

- The make at a616503 then signed off the partition, but a trial of its top missed capture-mode hold by
  0.78 ns at the slow corner, at 259 endpoints from the top into partition 0. In capture each partition takes
  its clock from its own scan clock pin, through the port buffer and the 1x and 2x buffers that functional-mode
  repair had strung to its two clock muxes; there partition 0 took its clock at 1.59 ns, 0.4 ns later than on
  the trial before. The hold ECO cannot add the delay, since the same paths are setup-critical in functional
  mode. Commit 0008cfa gives every buffer between a top scan clock port and its muxes the tree's root master
  and holds it from later repair. That brought the miss to 0.468 ns (99 endpoints, slow corner); the capture
  clocks are still not balanced against the top's tree, and that stays open.

Five trial builds and two stopped makes found these. Every trial repeated byte for byte where its inputs were
the same: the partition of the make at a616503 equals that of the trial at a616503 and of the top's build at
0008cfa.

What ran
--------

``scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit a616503, with
``build/`` empty and the specification's limits beside the clone. It began at 04:47; both levels' GDS were done
by 05:07, and the partition's two sign-off runs ended with::

    SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=20260 cell_area_um2=6.0905e+05 power_mw=52.231 period_ns=8 setup_slack_ns=0.44985 hold_slack_ns=0.044234

Excerpts of the partition's functional run::

    PASS  ir           2 of 2 items passed
            drop/VDD 0.038167 % (at most 0.3), drop/VSS 0.049417 % (at most 0.3)
    PASS  power        4 of 4 items passed
            note: activity is counted from 25600 to 29696 ns of the run's 98852
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed

The make's top runs were stopped at 05:50 (above). The top was rebuilt at commit 0008cfa in a build that held
the make's partition, and ``make -k -j2 signoff-lzs_top signoff-lzs_top_shift SIGNOFF_ARGS=--record`` ran there
with the make's partition runs beside it, followed by ``make -k checks-final``::

    PASS  checks ended so far: placement, antenna, crossings, bench, rtl, corners, macros, power,
          ir, coverage, lvs, routing (lzs_top); grid, equiv, crossings, antenna, power, ir, macros (lzs_top_shift)
    FAIL  slack        87 of 90 items passed
            fail hold/capture/slow_1p08V_125C: -0.46845 ns (at least 0), u_swap.write_data[58]$_DFFE_PP0P_/Q to u_part2/swap_write_data[58]; 99 of 22659 endpoints miss
            fail hold/capture/typ_1p20V_25C: -0.32172 ns (at least 0), ...; 163 of 22659 endpoints miss
            fail hold/capture/fast_1p32V_m40C: -0.24729 ns (at least 0), ...; 269 of 22659 endpoints miss
            pass setup/func/slow_1p08V_125C 0.60982 ns, axi_wready to u_swap.u_writeback.u_w.m_data[54]
            pass hold/func/fast_1p32V_m40C 0.091503 ns

The top's drop over the peak window, read from the runs' voltage files, is 7.7 mV (0.64%) on VDD and 10.0 mV
(0.84%) on VSS, and 0.20% and 0.26% in shift. With the partition's 0.049% on VSS, both levels together drop
0.89%, under the 1.6% that the specification's IR budget leaves at the measured peak. ``make check-em`` on these
runs passes at both levels in both modes, worst 0.36 of the limit at the top (a lockup latch's 0.26 um Metal1
supply pin, and TopMetal2 beside a tap, at 1.25 times the peak), 0.21 on TopVia2, 0.21 in the partition.

Flat timing (``make checks-final`` on the same build)::

    PASS flat timing func/slow: setup 0.450 ns, hold 0.274 ns on register paths
    PASS flat timing func/fast: setup 2.652 ns, hold 0.044 ns on register paths
    FAIL flat timing capture/slow: setup 16.218 ns, hold -0.463 ns on register paths, scan_en: setup 16.276 ns,
      hold 1.285 ns at 32687 endpoints, tree 2.006 to 4.504 ns (within the budget of 5.000)
    FAIL flat timing capture/fast: setup 17.894 ns, hold -0.233 ns on register paths, scan_en: hold 0.687 ns,
      tree 1.121 to 2.387 ns
    PASS hold-buffer area lzs_top: 14339 of 964675 um2 of cells is 1.49% (limit 2%)
    PASS utilization: 65.7% of 927335 um2 (limit 66% after routing)
    PASS capture lzs_top: 32287 bits compared on 32 chains, all match

The top's two runs ended at 07:06 and 07:10::

    SIGNOFF FAIL lzs_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL lzs_top-shift (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    figures: synth_cells=38167 cell_area_um2=9.6467e+05 power_mw=278.42 setup_slack_ns=0.60982 hold_slack_ns=-0.46845

They read ``signoff/pending`` before its capture-hold row was written, so they give FAIL where the landed open
items give OPEN. DRC, LVS, the gate-level runs (22 of 22), coverage (99.9% of lines, 99.1% of branches) and
mutants (28 of 30, and 17 of 20 of the control logic) passed. The top's hand-off views had not finished, so the
hand-off check did not run. The rows of ``runs/signoff.csv`` are this run's: the partition's from the make's
``--record`` runs, the top's from its runs at 0008cfa.

Results against R12
-------------------

================================================  ========================  ==============================
figure                                            R12 (7d30200)             R13 (a616503, top 0008cfa)
================================================  ========================  ==============================
partition setup, slow / hold, fast                +0.257 / +0.086 ns        +0.450 / +0.044 ns
top setup, slow                                   +0.287 ns                 +0.610 ns
top hold                                          +0.100 ns                 -0.468 ns in capture (open)
flat timing, setup / hold on register paths       +0.257 / +0.086 ns        +0.450 / +0.044 ns (capture
                                                                            -0.463 ns, open)
partition utilization after routing               65.0%                     65.7%
hold-buffer area, partition / top                 0.76% / 1.07%             0.80% / 1.49%
scan_en tree, slow corner (flat timing)           1.41 to 4.39 ns           2.01 to 4.50 ns
partition power, functional                       47.9 mW (whole run)       52.2 mW (peak window)
partition drop, VDD / VSS                         0.062% (R11, whole run)   0.038% / 0.049% (peak window)
synthesized cells, partition / top                20,335 / 37,529           20,260 / 38,167
================================================  ========================  ==============================

The layout pictures are ``runs/pictures/R13-lzs_top-layout.png`` and ``runs/pictures/R13-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R13`` from the top's build at 0008cfa, whose partition is the make's.

Not run or open
---------------

- The top's capture-mode hold (above), listed in ``signoff/pending`` with flat timing's capture runs.
- The make's top runs at a616503 were stopped, so no single ``make signoff`` covers both levels at one commit.
  The make's hand-off views, drop tables and electromigration check ran on the top's build at 0008cfa where
  this record says so, and not otherwise.
- The release bars (``signoff run --release``) were not run.
- The functional peak window holds one write-back and no history read.
- The integration notes' tables are still those of R11, and their drop and current figures those of the
  peak-window trial on the R12 layout.
- The routed ECO's block-output and block-input buffers and its clock-buffer upsizing run in the partition only.
- A reset that asserts inside a flop's setup or hold window at the very edge where an exchange word loads can
  still catch that word's load enable mid-change; the 15-cycle hold after a core reset assumes a ring clock of
  at least about 16 MHz.

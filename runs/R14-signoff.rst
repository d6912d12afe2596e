R14: the input register's admission order and the capture clocks
===================================================================

This run lays out both levels with the repair of the input register's exchange, which had let a legal
one-beat job be rejected as a ninth open job, and with the top's capture clocks matched to its functional
tree. ``make signoff`` at commit 1ff80ed gave SIGNOFF PASS in all four configurations. Two of the project's
own checks failed on the same make, the top's hold-buffer area and the hand-off timing check, so this run is
no release.

RTL repair
----------

===================================  ===========================================  =====================================
fault                                repair                                       test that failed before it
===================================  ===========================================  =====================================
under CONTROL 0 the exchange of      head and skid keep the pins' order wherever  bench run ``disable``, fourth case:
head and skid let a new job's first  the other beat could change a beat's         ``tunnel 248 seq 0 word 0: status 3,
beat open the eighth job ahead of a  admission: a first beat at the head with     expected 0``; the fifth case (the
legal one-beat job, which was then   seven or more jobs open, a closing beat      eighth job held, a ninth behind it)
rejected with status 3               with eight open, and any rejected first      failed with the eighth rejected
                                     beat (commit 76c4021)
===================================  ===========================================  =====================================

Both cases failed on seeds 1 to 6 before the repair. After it the ``disable`` run passes with 126 jobs in,
125 checked against the model and one record, in 10,832 cycles. The case of a rejected first beat at the head
has no directed test. The interface's row "CONTROL 0 during traffic" and the specification's job flow state
the rule (commit aa426ad).

Capture clocks
--------------

The layout of R13 missed capture-mode hold by 0.468 ns. In capture each clock mux's test input saw its scan
clock far earlier than its functional input sees ``clk`` (the core mux 0.20 ns against 1.04 ns at the slow
corner), while behind the muxes the tree is the same in every mode, so the top's flops took the capture edge
0.77 ns earlier against the partitions than in function.

- Commit 648e882 puts delay cells in front of each test input until it arrives as late as its functional
  input, and stands each scan clock's first buffer at its pin. A trial of the top at the R13 partition read
  capture hold +0.311 ns (slow) and +0.095 ns (fast) in sign-off's timing groups, and flat timing passed.
- The first make with it (at c027d19) failed flat timing in shift and capture by 0.830 ns inside partition 2,
  from its ring_clk registers to its core registers. Its ring mux had been aimed at the functional arrival of
  ``ring_clk``, which is asynchronous to ``clk``, and on this layout the partitions hang on the core mux's
  output, so the two pins of a partition were 1.1 ns apart in test. Commit 1ff80ed gives a partition's
  ``ring_clk`` pin the test arrival of its ``clk`` pin, and reads the test arrivals at the mux outputs with
  probe clocks. The make was stopped and started again.

What ran
--------

``scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit 1ff80ed with
``build/`` empty. Its summary::

    lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_top          SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst slack from its timing reports:

=========  ====================  ====================
mode       setup, slow (ns)      hold, fast (ns)
=========  ====================  ====================
func       +0.319                +0.106
capture    +13.356               +0.093 (+0.242 slow)
shift      +13.356               +0.106
mbist      +0.319                +0.106
=========  ====================  ====================

The partition: setup +0.450 ns, hold +0.044 ns, 52.2 mW, 20,260 cells, as at R13. The top: 37,950 cells,
966,500 um2 of cells, 279.0 mW functional and 85.8 mW in shift. Electromigration passes at both levels, the
top's worst at 0.36 of the limit on TopMetal2 beside a tap. Coverage, mutants (survivors 26, 32, 91, 93 and 98
at the top, 6, 19, 21 and 101 in the partition), gate-level runs, DRC and LVS pass in the sign-off.

The project's checks in the same make::

    PASS flat timing (routed): every run of func shift capture mbist at slow fast
      worst setup 0.450 ns at slow (func), worst hold 0.043 ns at fast (capture)
    PASS hold-buffer area lzs_part: 4897 of 609051 um2 of cells is 0.80% (limit 2%)
    FAIL hold-buffer area lzs_top: 24678 of 966502 um2 of cells is 2.55% (limit 2%), 3235 cells named hold*
    PASS capture lzs_top: 32287 bits compared on 32 chains, all match
    FAIL handoff timing lzs_top/shift/slow: check_setup: There are 4 register/latch pins with multiple clocks.
    FAIL handoff timing lzs_part: capture/slow scan_en hold slack 1.387 ns on the views against 1.398 at
      sign-off, -0.011 ns apart

The top's routed hold repair added 1,034 buffers in capture, from -0.147 ns at the fast corner on paths
between the top and the partitions, where capture keeps the 0.15 ns skew budget between the scan clock pins
and has no common clock path. The repairs in shift added about 1,800 (672 before routing, 806 after it and
368 at the fast corner). A trial on the same layout with the capture repair aiming 0.05 ns past the check in
place of 0.1 ns still gave 2.22% (2,787 cells), so that margin alone is not the fix, and it was not landed.

In the top's hand-off timing check each partition's ``clk`` pin carries two clocks in shift and capture: the
tree stage hung the partitions' functional clock on the core clock mux's output, which carries
``scan_clk_top`` in test, and the check's session does not hold the partition's clock mux on its test input.
Its func and mbist runs agree with the sign-off within 0.000001 ns. Both failures are listed in
``signoff/pending``.

Results against R13
-------------------

================================================  ==============================  ==============================
figure                                            R13 (a616503, top 0008cfa)      R14 (1ff80ed)
================================================  ==============================  ==============================
top setup, slow                                   +0.610 ns                       +0.319 ns
top hold, capture (slow / fast)                   -0.468 / -0.247 ns              +0.242 / +0.093 ns
flat timing, worst hold on register paths         -0.463 ns (capture)             +0.043 ns (capture, fast)
hold-buffer area, partition / top                 0.80% / 1.49%                   0.80% / 2.55%
synthesized cells, partition / top                20,260 / 38,167                 20,260 / 37,950
================================================  ==============================  ==============================

The layout pictures are ``runs/pictures/R14-lzs_top-layout.png`` and ``runs/pictures/R14-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R14`` from the make's final databases.

Not run or open
---------------

- The top's hold-buffer area and the hand-off timing check (above), listed in ``signoff/pending``.
- The release bars (``signoff run --release``) were not run, and ``make doc-tables`` was not run for R14.
- ``.ci/run`` with an empty ``HOME`` in a clean clone at commit f0cbb89, which holds this layout's flow, ended
  ``ci: 34 passed, 0 failed`` with one open item, the top's hold-buffer area. The two bench cases that came
  after it (commits cd68e16 and 0bda0f3) passed the bench, coverage and mutants groups of both levels.

R15: the top's clock roots and the partitions' clock taps
=========================================================

This run, release 1.3, lays out both levels with the repair of the input register's exchange (commit 76c4021) and the
earlier repairs of release 1.2's faults, after two changes to the top's clock tree stage. ``make signoff`` at
commit afe0c60 gave SIGNOFF PASS in all four configurations, and every one of the project's own checks in the
same make passed, among them the top's hold-buffer area and the hand-off timing check, which had failed at R14.

Cause
-----

Run R14 failed two of the project's checks on its top. Its hold buffers took 2.55% of the cell area (limit
2%), and the hand-off timing check's timer found two clocks on each partition's ``clk`` pin in shift and
capture. Both came from the top's clock tree:

- The placer had left the core and ring clock muxes on the south edge beside the clock ports, since the clock
  net that each drives counts for nothing in placement. The core tree then climbed 1.3 mm from the edge to its
  flops: 14 levels, with its flops' mean arrival at 4.35 ns at the slow corner (3.40 ns at R13, where the mux
  stood 0.4 mm further in). The longer the clock paths that two registers do not share, the more the 5% derates
  take from hold. The partitions' clock pins were aimed at 1.99 ns, earlier than any tap of that tree with its
  wire, so they came 0.12 to 0.43 ns late, and capture's routed hold repair added 1,034 buffers on the paths
  between the top and the partitions.
- The partitions' clock muxes took their functional input from the core mux's output, which carries
  ``scan_clk_top`` in test. With the partition's own clock mux held on its test input only the partition's scan
  clock reaches the pin, which the sign-off's clock checks read, but the hand-off check's timer lists a pin's
  clocks without that mux's select and counted two.

Changes
-------

- Commit 578971e moves each of the top's two root muxes to the centre of its sinks before the tree is built,
  and takes each partition's tap from the ``clk`` port's own tree, ahead of the core clock mux, within 300 um
  of the partition's clock mux. Delay cells down to a 2x buffer bring each partition pin within 0.05 ns of its
  aim, where one 0.5 ns delay cell had been the only step.
- Commit 5648299 and the make include's change after it (afe0c60) let the partition views' ``scan_en`` checks
  lie up to 0.025 ns under the sign-off's figures and no more than 0.010 ns over them. Those checks are tables
  over the slews at ``scan_en`` and ``clk``, with the pin's capacitance in place of the wire, and on the same
  path as the sign-off's they read the worst capture hold at the slow corner 0.011 ns under it (0.008 ns from
  the table, 0.003 ns from the input's slew). The check's bad inputs gained views 0.030 ns under the reference,
  which it fails.

Two trials of the top on the R14 partition came first. With the roots centred and the taps on the port's tree
alone, one 0.5 ns delay cell left partition 0 0.39 ns late, and the hold buffers took 1.71%; that layout passed
the sign-off's timing groups, the top's hand-off timing check and flat timing. With the reach and the smaller
delay cells as well it gave 1.51%, and that is the layout of this run.

What ran
--------

``scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit afe0c60 with
``build/`` empty, in 105 minutes on this host. Its summary::

    lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_top          SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst slack from its sign-off figures:

=========  ====================  ====================
mode       setup, slow (ns)      hold, fast (ns)
=========  ====================  ====================
func       +0.615                +0.110
capture    +13.956               +0.093 (+0.323 slow)
shift      +14.932               +0.106
mbist      +0.615                +0.110
=========  ====================  ====================

The partition: setup +0.450 ns, hold +0.044 ns, 52.2 mW and 12.7 mW in shift, 20,260 cells, as at R14. The
top: 37,950 cells, 877,910 um2 of cells (966,502 at R14), 277.1 mW functional and 85.1 mW in shift with its
four partitions, static drop 0.83% functional and 0.29% in shift. Coverage, mutants, gate-level runs, DRC,
LVS and antennas pass in the sign-off. The mutants that survive are the top's 26, 32 and 98 and the
partition's 6, 19, 21 and 102 (102 is R14's 101, the engine's ``word_write`` left without a reset).

The project's checks in the same make, among them::

    PASS hold-buffer area lzs_part: 4897 of 609051 um2 of cells is 0.80% (limit 2%), 543 cells named hold*
      and 13 other delay cells
    PASS hold-buffer area lzs_top: 13261 of 877910 um2 of cells is 1.51% (limit 2%), 1749 cells named hold*
      and 13 other delay cells
    PASS flat timing (routed): every run of func shift capture mbist at slow fast
      worst setup 0.450 ns at slow (func), worst hold 0.044 ns at fast (capture)
    PASS capture lzs_top: 32287 bits compared on 32 chains, all match
    PASS handoff timing lzs_part: 30 figures agree with those at sign-off within 0.010 ns (largest
      0.000001), the views' scan_en checks within 0.010 ns above and 0.025 ns under them
    PASS handoff timing lzs_top: 24 figures agree with those at sign-off within 0.010 ns (largest 0.000001)
    PASS check-em lzs_top/func (worst 0.395 of the limit, a cell's Metal1 supply pin; TopMetal2 beside a
      tap 0.357)

The partition's ``scan_en`` figures on its views lie 0.004 to 0.011 ns under the sign-off's, as at R14.

The top's clock tree stage, from its log: the core mux moved from (1630, 44) to (1619, 1322) um and the ring
mux from (1635, 44) to (2119, 1124) um; the core tree has 12 levels, and its flops' mean arrival is 3.73 ns
at the slow corner. The partitions' registers come at 3.68 to 3.78 ns, and the test inputs of the ten scan
clock muxes were brought within 0.07 ns of their aims. The top's hold repair added, stage by stage: 523 at
the tree, 338 in shift before routing, 137 at routing, 430 in shift and 12 in function after routing, then at
the fast corner 404 in shift, 171 in capture, 2 in mbist and none in function.

Release bars
------------

``make -j4 release`` on the same build, at commit f33764c (afe0c60 with ``signoff/pending`` emptied), in 34
minutes::

    lzs_part         SIGNOFF PASS lzs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_top          SIGNOFF PASS lzs_top: 31 passed; not applicable: frozen, rebuilt, faults
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

This run is release 1.3.

Results against R14
-------------------

================================================  ==============================  ==============================
figure                                            R14 (1ff80ed)                   R15 (afe0c60)
================================================  ==============================  ==============================
top setup, slow                                   +0.319 ns                       +0.615 ns
top hold, capture (slow / fast)                   +0.242 / +0.093 ns              +0.323 / +0.093 ns
top hold, other modes (fast)                      +0.106 ns                       +0.106 ns (shift), +0.110 ns
flat timing, worst hold on register paths         +0.043 ns (capture, fast)       +0.044 ns (capture, fast)
hold-buffer area, partition / top                 0.80% / 2.55%                   0.80% / 1.51%
top cell area                                     966,502 um2                     877,910 um2
core tree, levels / mean arrival (slow)           14 / 4.35 ns                    12 / 3.73 ns
hand-off timing check                             fails                           passes
================================================  ==============================  ==============================

The layout pictures are ``runs/pictures/R15-lzs_top-layout.png`` and ``runs/pictures/R15-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R15`` from the make's final databases.

Not run or open
---------------

- ``make doc-tables RUN=R15`` wrote the integration notes' pin table (unchanged but for its run) and tap
  currents (up to 44.4 mA a tap over the peak window); their ``scan_en``, hand-off and checked-figure tables
  are still those of R11.
- ``.ci/run`` with an empty ``HOME`` in a clean clone at commit afe0c60 ended ``ci: 35 passed, 0 failed`` in
  43 minutes, with no open item; its hand-off check's bad inputs include the new one.

R11: release 1.2, scan-enable trees, scan_en in the partition's views, and the mutant bar
==========================================================================================

This run is the release run of version 1.2. Since release 1.1 (R10) ``scan_en`` and the core resets are
distributed as buffer trees at both levels, the partition's timing views check ``scan_en`` against its clock
pins so that the top's own sign-off times it into the partitions, and the partition's bench has a run that
catches one more mutant. The RTL did not change.

Scan enable
-----------

At R10 ``scan_en`` reached each partition's flops through up to 39 buffers in series, and its latest arrival
at the slow corner was 18.22 ns after the top's pin. The net had been left to the electrical repair. Reading
the placement showed that the string was built earlier than we had assumed: the timing-driven global placement
runs the electrical repair itself, and strung buffers and inverter pairs on ``scan_en`` (6,439 sinks in each
partition) and on the core reset behind its test bypass (2,620 sinks) before our placement script reached its
own repair. The placement stage now notes the drivers of every net of a thousand sinks or more before global
placement (clocks and ties aside), takes the placement's buffers off those nets again, and builds a tree by
location (``flow/fanout_tree.tcl``, settings in each level's ``settings.tcl``). Sinks are split in halves
across the longer side until each group has at most eight, a buffer goes to the centre of each group (4x for
the leaves, 8x for the next level, 16x above), and the buffers are grouped the same way until the driver's load
fits. A cell driving a tree gets a 16x buffer beside it, a port gets its port buffer swapped to the 16x, and a
partition pin at the top stays on the port buffer's net.

Three things had to be fixed on the way, each seen in a run:

- Timing repair sized the top's tree down to 1x buffers and rebuffered it, because it sizes cells that no
  constraint times for area, and ``scan_en`` is constant in the functional mode it repairs. The trees are now
  kept (``setDoNotTouch``) once the electrical repair is done.
- On the reset trees the electrical repair strung eight buffers between the bypass mux and the tree and shrank
  branches to 1x for its noise rule at reset pins. The trees' branches are now kept from it too, and only the
  leaves' nets stay open to it. At placement the partition's reset then reached its pins through five buffers,
  against 14 in the first trial and 25 at R10.
- The first build failed the sign-off's parasitics check on 1,297 nets, every tree net: each net had the name of
  its buffer, and a SPEF names instances and nets in one map, so the reader found no wires for them. The nets
  are now named apart (``scan_en_branch_L_N`` beside the buffer ``scan_en_tree_L_N``).

The placement's tree report (``build/LEVEL/place/reports/place_trees.txt``) at this run::

    lzs_part
    _03082_: 2620 sinks, 0 on blocks
      level 0: 328 x sg13g2_buf_4, fanout 7 to 8
      level 1: 41 x sg13g2_buf_8, fanout 8 to 8
      level 2: 6 x sg13g2_buf_16, fanout 6 to 7
      root: sg13g2_buf_16 beside _16970_
      driver net: 6 tree inputs and 0 block pins
    scan_en: 6439 sinks, 0 on blocks
      level 0: 805 x sg13g2_buf_4, fanout 7 to 8
      level 1: 101 x sg13g2_buf_8, fanout 7 to 8
      level 2: 13 x sg13g2_buf_16, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 6 to 7
      driver net: 2 tree inputs and 0 block pins

    lzs_top
    _07325_: 4219 sinks, 0 on blocks
      level 0: 528 x sg13g2_buf_4, fanout 7 to 8
      level 1: 66 x sg13g2_buf_8, fanout 8 to 8
      level 2: 9 x sg13g2_buf_16, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 4 to 5
      root: sg13g2_buf_16 beside _38054_
      driver net: 2 tree inputs and 0 block pins
    scan_en: 6912 sinks, 4 on blocks
      level 0: 864 x sg13g2_buf_4, fanout 7 to 8
      level 1: 108 x sg13g2_buf_8, fanout 8 to 8
      level 2: 14 x sg13g2_buf_16, fanout 7 to 8
      level 3: 2 x sg13g2_buf_16, fanout 7 to 7
      driver net: 2 tree inputs and 4 block pins

On the routed databases ``scan_en`` is five buffers deep at both levels (the port buffer and four levels), the
partition's reset five and the top's reset up to 11, where the electrical repair strung buffers on leaves' nets
in the sparse street. Flat timing now reports each level's earliest and latest ``scan_en`` arrival and fails a
tree whose latest arrival is over 5 ns (``FLAT_SCAN_EN_TREE_NS``), and a run with a budget of 1 ns is among its
bad inputs. On the R10 layout the same check fails at 18.222 ns. Its capture runs at R11::

    PASS flat timing capture/slow: setup 15.893 ns, hold 0.260 ns on register paths (...), scan_en: setup 16.705 ns,
      hold 0.989 ns at 32664 endpoints, tree 1.862 to 3.526 ns (top 1.917 to 3.526, partitions 1.862 to 3.267,
      within the budget of 5.000)
    PASS flat timing capture/fast: setup 17.839 ns, hold 0.081 ns on register paths (...), scan_en: setup 18.795 ns,
      hold 0.533 ns at 32664 endpoints, tree 0.985 to 1.912 ns (top 1.067 to 1.912, partitions 0.985 to 1.839,
      within the budget of 5.000)

and the trees of the core resets in ``func`` (``flat_func_CORNER.trees.txt``), with ``scan_mode``'s delay in
capture (``flat_capture_CORNER.scan_mode.txt``)::

    slow  _07325_: setup: 4219 endpoints, delay 1.174 to 3.092 ns, worst slack 3.699 ns; hold: ... worst slack 1.628 ns
    slow  u_part0/_03082_: setup: 2620 endpoints, delay 0.976 to 2.505 ns, worst slack 4.034 ns; hold: ... 1.469 ns
    fast  _07325_: setup: 4219 endpoints, delay 0.503 to 1.322 ns, worst slack 6.040 ns; hold: ... 0.655 ns
    fast  u_part0/_03082_: setup: 2620 endpoints, delay 0.457 to 1.332 ns, worst slack 6.000 ns; hold: ... 0.624 ns
    slow  scan_mode: 20 loads, arrival 0.294 to 1.232 ns after the pin
    fast  scan_mode: 20 loads, arrival 0.139 to 0.561 ns after the pin

``scan_mode`` has 20 loads (10 clock muxes and 10 reset bypasses) and passes no string, so it got no tree.

scan_en in the partition's views
--------------------------------

The functional constraints hold ``scan_en`` at 0, so the partition's models had no arcs on it. Each corner now
writes a second model with ``scan_en`` free (``flow/views_scan_en.tcl``), and only ``scan_en``'s setup and hold
groups against ``clk`` and ``ring_clk`` are copied from it into the functional model, so every other arc stays
as it was. Freeing ``scan_en`` in the main session would have moved every clock-to-output arc a little, since
the scan flops' clock-to-output arcs depend on their scan enable, and a model from the capture constraints put
the ring flops' checks on ``clk``. The second session reads the platform's copy of the cell library, as sign-off
does. With the kit's later revision, which the layout and the first session read, the ``scan_en`` checks came
out 0.39 ns pessimistic on the R10 layout. Flat timing now reads the platform's copy too, which moved its
figures on the R10 layout from +0.384 to +0.495 ns of setup and from 2.236 to 2.736 ns of ``scan_en`` setup.

The hand-off check times the partition's models alone in capture and holds their worst ``scan_en`` setup and
hold at each corner to the partition sign-off's worst paths from ``scan_en``, within 10 ps. Its bad inputs
include models without the ``scan_en`` groups and models without only the setup check against ``clk``.
With these views the top's own sign-off times ``scan_en`` into the partitions: on the R10 layout its worst
capture setup at the slow corner fell from 11.081 ns (the top's flops only) to 2.733 ns at ``u_part0/scan_en``,
against 2.736 ns in flat timing.

Mutant bar
----------

In R10's make the partition's set-aside analysis of mutant 23 stopped at its 15-second CPU limit
(``prlimit --cpu=15``, log ending at the ``8.10 sec`` progress line), and the score by the top's bench was
25 of 30. The limit is the sign-off command's own, set from the design's size, and ``patience`` scales only
wall-clock time-outs, so no setting reaches it. The deciding proof used 11.8 to 13.8 CPU seconds on an idle
host, was stopped at 14.87 with other jobs running, and finished at 14.53 in the next run, so its outcome
depends on the host's load. The new bench run ``reset_release`` catches mutant 16, a partition whose core reset
bypasses its synchronizer: it holds the core reset for 52 cycles from a falling ring-clock edge and reads
partition 0's status over the ring 265 cycles after the release, which must show both engines still in their
heads sweep, and again 200 cycles later, which must show them idle. The mutant leaves reset two cycles early and
reads idle. The run passes on the design and on both netlists and fails on a copy with the synchronizer
bypassed. With it the score by the top's bench is 26 of 30 (86.7%) when 23 counts as a survivor and 27 of 30
when it is set aside, so the bar of 85% holds either way.

Tests for survivors 6, 19 and 21 were tried and caught none. Mutant 6 (``u_prefetch.flight_1`` never reset)
only writes slot 0, and every slot is refilled at a match start before it is read. Mutant 21
(``compare_closes`` never reset) is read only where ``compare_valid``, which is reset, qualifies it. Mutant 19
(``bist_active`` stuck at 0 in engine 1's heads port B enable) has no effect that reaches the ports, because the
top accepts an MBIST start only while the partition is idle and the macro uses only its BIST pins in BIST. Both
reset mutants are also cleared by the synchronizer's two edges in functional mode.

What ran
--------

``scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone at commit e1e8df8, with
``build/`` empty and the specification's limits beside the clone, so that the lock check compared them. The
script hid ImageMagick's configuration and the font folders for the whole make (``no_fonts: ImageMagick lists
no fonts``). The make began at 05:02, both levels' GDS were done by 05:28, the partition's two sign-off runs
ended at 06:00 and the top's at 07:58 (``lzs_top``) and 08:25 (``lzs_top_shift``), where the kit's optional
DRC decks took most of the last hour. The landing checks and, from 06:01, the partition's release runs shared the host
with it. Both layouts are byte-identical to a build of the same commit in another folder earlier in the day.
The summary::

    lzs_part         SIGNOFF PASS lzs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lzs_top          SIGNOFF PASS lzs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    lzs_top_shift    SIGNOFF PASS lzs_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` was empty at e1e8df8, so the make ended with exit status 2 on its one failure, the
floorplan check below; every other target, the hand-off checks last, passed by 08:32.

The one failure of the make is the project's floorplan check on the routed partition::

    FAIL utilization: 66.6% of 927335 um2 (limit 66% after routing)
    FAIL floorplan check of lzs_part: 1 items failed

It is listed in ``signoff/pending`` since commit 7d163a7 (below). Excerpts of the partition's functional run::

    PASS  slack        84 of 84 items passed, 2222 s
    PASS  gatesim      22 of 22 items passed, 2419 s
    PASS  mutants      2 of 2 items passed, 2787 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/lzs_engine_prefetch.sv:49: g_engine[0].u_engine.u_prefetch.flight_1 is never reset
            note: survivor 19 (all): rtl/lzs_engine.sv:860: u_mbist.bist_active stuck at 0 in '!bist_active', in the logic of g_engine[1].u_engine.heads_b_en
            note: survivor 21 (all): rtl/lzs_engine.sv:433: g_engine[0].u_engine.compare_closes is never reset
            note: survivor 23 (all): rtl/lzs_engine.sv:386: g_engine[1].u_engine.fetch_position is never reset
    figures: setup_slack_ns=0.263907 hold_slack_ns=0.080336 power_mw=48.0395 synth_cells=20335

and of the top's::

    PASS  slack        90 of 90 items passed, 1852 s
            note: timed by the project's Liberty views as given, not flat: lzs_part
    PASS  ir           2 of 2 items passed, 3424 s
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
    PASS  gatesim      18 of 18 items passed, 6051 s
    PASS  drc          3 of 3 items passed, 7026 s
            note: black boxes, not checked inside: lzs_part (passed in .../signoff/lzs_part/report.json)
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 7105 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=37705 cell_area_um2=9.3636e+05 power_mw=258.35 setup_slack_ns=0.56671 hold_slack_ns=0.088332

Its drop runs read 0.569% on VDD and 0.772% on VSS from the six taps per rail. The top's sign-off times
``scan_en`` into the partitions through their views: its worst ``scan_en`` setup in capture is +16.700 ns at
the slow corner and its worst hold +0.523 ns at the fast corner, against +16.705 and +0.533 ns in flat timing.
The 10 ps of hold come from the views, which give each partition pin the worst hold check of its flops.

The project's own checks in the same make::

    PASS capture lzs_part: 6339 bits compared on 8 chains, all match (3166 captured, 3173 held behind closed clock gates), seed 1
    PASS capture lzs_top: 32264 bits compared on 32 chains, all match (20018 captured, 12246 held behind closed clock gates), seed 1
    PASS hold-buffer area lzs_part: 5206 of 618064 um2 of cells is 0.84% (limit 2%), 704 cells named hold* and 2 other delay cells
    PASS hold-buffer area lzs_top: 18427 of 936361 um2 of cells is 1.97% (limit 2%), 2424 cells named hold* and 2 other delay cells
    PASS swap time: 9 swaps, longest 300 cycles, 8 with both histories full at most 300 (limit 300)
    PASS chain lengths: 32 chains of 1007 to 1009 flops, 0.2% apart (limit 10%)
    PASS scan lzs_top: 32 chains shift their pattern through exactly their defined lengths (1577 shifts)
    PASS flat timing (routed): every run of func shift capture mbist at slow fast

with reset from X on RTL and netlist at both levels, and the floorplan check of the routed top. Flat timing
gave +0.262 ns of setup and +0.081 ns of hold on register paths.

The top's hold buffers grew from 1.12% of its cell area at R10 to 1.97%, close to the limit. The capture-mode
hold repair inserted 936 cells (341 at R10) and the shift-mode ECO 456 (160 at R10), on the partitions' new
views. We did not trace which partition pins' hold checks grew.

Release runs
------------

``make release-CONFIG`` (``signoff run signoff/CONFIG.toml --release``) ran on the same build, each as soon as
the make's own run of that configuration had written its figures to ``runs/signoff.csv``::

    lzs_part         SIGNOFF PASS lzs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_part_shift   SIGNOFF PASS lzs_part-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lzs_top          SIGNOFF PASS lzs_top: 31 passed; not applicable: frozen, rebuilt, faults
    lzs_top_shift    started 08:25, still running when this record was written

The partition's release runs began at 06:01 and ended at 06:44 and 06:45. In ``lzs_part`` mutant 23's analysis
ran out of its budget again and the score by the top's bench was 26 of 30 (86.7%, bar 85%); in
``lzs_part_shift`` it was set aside and the score was 27 of 30. Control logic: 19 of 20 in both. The top's
release runs could start only once the make's own runs of the top had rewritten their recorded figures, since the
record check reads them when a run begins, and the make's top runs spent most of their last hour in the kit's
optional DRC decks, which a release run leaves out. ``lzs_top`` began at 07:58 and passed at 08:33, its record
check reading 19 of 19 figures within 2%. The session ended before ``lzs_top_shift``'s release run did, so it is
not part of this record and stands open for the next run.

Open item since the release
---------------------------

The floorplan check's utilization bar failed on the routed partition. Commit 7d163a7 lists it in
``signoff/pending``, so the landing checks count it as open. Two bad inputs of the landing checks had to follow
the new layout. The floorplan check's bad input swaps every small buffer for a large one and stopped on the
trees' kept buffers (``ODB-0368``), so it now leaves them alone. The hand-off check's swapped-corner bad input
read the slow corner's shift SDC at the fast corner, which on this layout is only 9 ps from the good one,
under the 10 ps tolerance, so it now reads the fast corner's shift SDC at the slow corner (27 ps apart).
Neither change touches what the build makes or what ``make signoff`` runs. The landing checks (``.ci/run``,
with an empty ``HOME``) then passed in a clean clone at 4371320: ``ci: 34 passed, 0 failed`` with one open item.

Results against R10
-------------------

================================================  ========================  ========================
figure                                            R10 (release 1.1)         R11 (release 1.2)
================================================  ========================  ========================
partition setup, slow / hold, fast                +0.496 / +0.054 ns        +0.264 / +0.080 ns
top setup, slow / hold, fast                      +0.494 / +0.097 ns        +0.567 / +0.088 ns
scan_en tree, slow corner (flat timing)           0.56 to 18.22 ns          1.86 to 3.53 ns
scan_en in flat timing, setup / hold              +2.24 / +0.148 ns         +16.7 / +0.533 ns
scan_en in the top's own sign-off                 to the partitions' pins,  into the partitions through
                                                  untimed inside            their views
core reset, buffers deep (partition / top)        25 / 16                   5 / 11
top drop, functional (VDD / VSS)                  0.56% / 0.77%             0.57% / 0.77%
top power, functional                             258.6 mW                  258.4 mW
flat timing, setup / hold on register paths       +0.384 / +0.048 ns        +0.262 / +0.081 ns
hold-buffer area, partition / top                 0.97% / 1.12%             0.84% / 1.97%
partition utilization after routing               65.9%                     66.6% (limit 66%)
partition mutants by the top's bench, make run    25 of 30                  26 of 30
top mutants, all / control                        28 of 30 / 17 of 20       28 of 30 / 17 of 20
cells, partition / top                            20,335 / 37,537           20,335 / 37,705
================================================  ========================  ========================

R10's flat timing was read on the kit's revision of the cell library; on the platform's copy, which R11's uses,
the R10 layout reads +0.495 ns of setup. The top's synthesis ran again, because its inputs include the
partition's slow model, which gained the ``scan_en`` checks, and gave 168 cells more.

The layout pictures are ``runs/pictures/R11-lzs_top-layout.png`` and ``runs/pictures/R11-lzs_part-layout.png``,
drawn by ``make run-pictures RUN=R11`` from a build of the same commit whose DEFs are byte-identical to this
run's.

Flow figures
------------

The flow's final reports at the slow corner: partition setup +0.569 ns and hold +0.262 ns, top +0.611 ns and
+0.269 ns, no negative slack. The final congestion report of global routing gives the partition 80 tracks of
overflow and the top 0; detailed routing ended with 0 violations at both levels. In the partition the flow's
own setup fell from +0.620 ns after the functional ECO to +0.428 ns after the hold repair in MBIST mode (R10:
+0.661 to +0.629).

Not run or open
---------------

- The partition's utilization after routing is 66.6%, over the specification's 66% (open item). Leaves of 2x
  drive for the trees would take about 6,200 um2 off; that was not tried.
- The partition's functional setup at sign-off is +0.264 ns against +0.496 ns at R10, on the same paths from the
  swap engine select to engine 0's odd history RAM. The flow's hold repair in MBIST mode took 0.19 ns of it on
  the new placement; the noise between runs has not been measured apart from this pair.
- The top's hold buffers are at 1.97% of its cell area, close to the 2% limit.
- The electrical repair's noise estimate flags the partition's reset root net (``_03082__tree_root``, 0.67 of
  the supply) and up to four leaves' nets of the top's reset tree; the sign-off does not judge it.
- The partition's models take the ``scan_en`` checks from the platform's copy of the cell library and the other
  arcs from the kit's later revision, about 20 ps pessimistic. The top's own hand-off models carry no
  ``scan_en`` checks.
- Mutant 23's set-aside analysis ran out of its CPU budget in the make's and the release's ``lzs_part`` runs;
  ``reset_release`` is cycle-exact against the 8 ns and 40 ns clocks and the heads sweep, and checks partition 0
  only.
- Metal density and fill, ``scan_mode`` timing (delay at most 1.23 ns at the slow corner) and the swap's
  margin are as at R10.

R07: the top's DRC
==================

This run looks into the markers of the top's first DRC run (build/signoff/lzs_top-drc, on R06's layout) and
times a whole DRC run of the top. The layout is R06's, unchanged: the GDS is byte for byte the one that R06's
sign-off runs read. The sign-off DRC ran with ``--only drc -j 4`` (build/so-top-drc).

Where the markers are
---------------------

Every marker of the first run lies inside a black box, that is, inside a kit SRAM or a partition, which the
sign-off DRC replaces by those of its metal and well shapes that come within 3 um of the rest of the layout.
None of them lies on a shape that the top draws.

===========  =======  ==================================================  =================================
rule         markers  where                                               what is there
===========  =======  ==================================================  =================================
NW.b1        504      x 22 to 788 um, y 1,003.5 to 1,149.4 and             the bit-cell NWell columns of the
                      1,539.8 to 1,613.1 um                                descriptor and tunnel-state RAMs
M2.d         45       y 1,000.0 and 1,616.7 um, x 573 to 2,335 um          Via2 pads 3.2 um inside the
                                                                           partitions' pin edges
M4.d         44       y 1,000.0 and 1,616.7 um, x 931 to 2,341 um          Via3 and Via4 pads at the same
                                                                           depth
===========  =======  ==================================================  =================================

**NW.b1.** Both single-port RAMs stand against a partition's outline (the tunnel-state RAM at y 1,003.52 um
on partition 1's edge, the descriptor RAM 0.38 um below partition 0's), so the checked layout keeps the NWell
of their bit arrays: columns 1.15 um wide and 1.66 um apart, with no diffusion or contact in them. NW.b1 is a
rule between NWells of different nets, and without their well ties every column is a net of its own. The
kit's 256x64 RAM alone, with its full layout, has no NW.b1 marker. Its NWell alone, merged as the checked
layout has it, gives 258, which is the count of one RAM in the first run. The staging RAMs stand 10 um clear
of the partitions, and none of their NWell is kept.

**M2.d and M4.d.** The markers are the 0.21 x 0.29 um metal pads of vias that the partition's router dropped
on wires 3.2 um in from the pin edge. In the partition's own layout each pad lies on its wire, 0.21 x 2.39 um
together (partition 2 at x 2,041.4 um, for example), and the partition's own DRC passes. The checked layout
holds the pad but not the rest of the wire, so the pad alone falls under the minimum area. The pin shapes
reach 1 um into the partition, and the pads lie 2.2 um beyond them, where the top draws nothing.

The 593 markers were read from the decks' own reports, since neither run reached the check's count. Sign-off
checks spacing and shorts between a black box's metal and the top's, and none of these markers touches a shape
of the top's own. The check counted none of them.

Time
----

The sign-off DRC of the top cuts the kit's extra rules into six decks, each run flat on one thread, beside
the main deck's front end, back end and wells, four at a time. The two that decide the time are the one with
the front-end extra rules and the one with LU.c and LU.c1 (abutted well ties).

==================================  ===================  ====================
deck                                first run (R06)      this run
==================================  ===================  ====================
export and checked layout           8 min                9 min
extra rules, LU.a                   13 min               12 min
extra rules, LU.d                   21 min               19 min
extra rules, LU.d1                  18 min               20 min
extra rules, metal and via          11 min               13 min
main deck, back end                 11 min               11 min
main deck, wells                    9 min                8 min
main deck, front end                10 min               9 min
extra rules, front end              not ended (75 min+)  93 min, 0 markers
extra rules, LU.c and LU.c1         not ended (75 min+)  85 min, 0 markers
whole DRC check                     -                    103 min (6,175 s)
==================================  ===================  ====================

LU.c grows from every abutted tie inside the diffusion for 6 um. Every cell of the kit, fill included,
carries its substrate and well ties as diffusion strips across its whole width, so on a flat layout each row
is a single tie several millimetres long. On cut-outs of the street run alone on one thread, 300 x 300 um took
58 s and 900 x 300 um took 336 s, so the time grows with the row length to the power 1.6 rather than with the
area.

Each deck's time-out on a design of this size is three hours times ``patience``, which stays at 4 (12
hours). The LU.c deck took 85 minutes (5,075 s). The front-end extra deck took 93 minutes (5,599 s), and the whole check 103 minutes.
``patience`` is now 2 in both of the top's configurations, six hours a deck, about four times the longest.

Partition reports
-----------------

A partition counts as a black box only where build/signoff holds a partition run whose DRC and LVS passed on
the same GDS. A first attempt of this run, in a build folder without that report, checked all four
partitions flat inside the top. Its four extra decks held over 30 GB together and none had ended after 30
minutes, where the same decks end in 12 to 20 minutes with the partitions as black boxes. It was stopped, and
``make signoff-lzs_top`` now runs the partition's sign-off first wherever its report is missing.

Result
------

The decks that ended found the same markers as in the first run, on the same GDS: NW.b1 504 (wells), M2.d 45
and M4.d 44 (metal and via extra rules), and none in the main deck's front and back ends or in the LU.a,
LU.d, LU.d1, LU.c and LU.c1 decks. The check counted none of them (``drc_violations`` 0), since every one lies inside a black box. Its only
failed item was the pending row, which had nothing left under it and is removed with the shift
configuration's.

::

    Rule M2.d: 45 error(s)
    Rule M4.d: 44 error(s)
    KLayout DRC run for maximum ruleSet completed in 758.44 seconds

Not run or open
---------------

- No change of the layout was made, since the check counts none of the markers.
- The shift configuration (``signoff/lzs_top_shift.toml``) reads the same GDS and was not run again.
- The layout was not rebuilt, so the router's markers (0) and the flow's slack (+0.668 ns) are R06's.

Integration notes
=================

The chip sees the LZS compression subsystem as one hard block, ``lzs_top``, a rectangle of 3,271.32 x 2,617.04 um
(8.56 mm2, 1.25:1) at run R10. Inside it four copies of the partition ``lzs_part`` stand two above and two below
a street that runs from the west edge to the east edge. The street holds the top's own logic and its four SRAMs,
and two spines of 140 um separate the west partitions from the east ones. The AXI bus comes down the north spine
and the test signals come up the south spine. The abstract, timing models and netlist describe the block's
shape and timing. These notes give the rest that the chip needs from us: how to feed it, what it expects at its
pins, and what we did and did not check. Ports and registers are specified in the interface document, and the
design in the specification.

Job source
----------

The classifier sends jobs on ``in_*``, one packet of one tunnel per job, 8 bytes a beat. Every beat carries the
job's tunnel, sequence number and total length in bytes, and the last beat holds ``((len - 1) mod 8) + 1``
bytes in its low bytes. The top counts bytes itself, so there is no last-beat flag. The source must keep two
rules:

1. It never interleaves two jobs of one tunnel, and it sends the jobs of a tunnel in sequence order.
2. It keeps at most eight jobs open at once (first beat sent, last beat not yet sent).

Under these rules some engine always empties without further input, so the input cannot deadlock. The top
enforces both rules. A first beat that would open a second job of a tunnel, or a ninth open job, is rejected,
and so is a job of length 0. A rejected job's beats are consumed and dropped, and one record with status 3 goes
out in the tunnel's order. A source that breaks the rules faster than the top can queue records (four waiting
records) loses records, although the ring counter still counts every reject, and a rejected multi-beat job can
then produce one record per beat. Neither happens to a source that keeps the rules.

After a core reset every tunnel is unsynchronized and its first job sets its sequence number. Later, a job
whose number is not the tunnel's next is rejected with status 2, and the tunnel's next number becomes the
rejected one plus one. So one lost packet costs one rejected job, not the tunnel.

Output
------

The cipher engines take 64-bit words on ``out_*``. A tunnel's words leave in job order, and within a job in
stream order. Words of different tunnels interleave freely. ``out_bytes`` counts the job's compressed bytes up
to and including the word, so the last word (``out_last``) gives the job's size and its valid bytes. A rejected
job is a single word with ``out_bytes`` 0 and data 0. Status 1 on a job means that its tunnel's history was
emptied by a failed AXI transfer before the job, so the peer must reset its decompression history for that
tunnel before it decodes the job.

Chip memory
-----------

The top is an AXI4 master with 128-bit data and a single ID. It uses INCR bursts of 16-byte beats with all
write strobes set, and never crosses a 4 KB boundary. Tunnel ``T`` owns the 2 KB block at
``{base[31:20], T, 11'b0}``, where the history base is set over the control ring. The 1 MB window at the base
must belong to the subsystem alone. The top never reads a tunnel's block while a write-back of it is
outstanding, so chip memory needs no ordering between its read and write channels. Any response other than
OKAY empties that tunnel's history, marks its next job with status 1 and counts on the ring.

The 300-cycle swap rests on one assumption about chip memory, with no margin. The first R beat of a burst must
arrive within 32 ``clk`` cycles of its AR handshake, and the memory must be able to send one beat a cycle after
that, of which the top takes one every two cycles. The specification's section History swap adds the 32 cycles to
the top's own 268 cycles for two full histories. At run R06 the swap-time harness, with a memory model at exactly
32 cycles, measured 300 cycles for each of eight swaps of full histories and 275 for a swap of an empty one. Every
cycle of extra read latency adds one cycle to every swap, and with 64 cycles the harness fails (its bad input). A
slower memory makes swaps slower but never wrong. For a full history of 2 KB the top reads 128 beats in one or two
bursts, and it writes the outgoing history back in the same shape while the next tunnel already runs.

The AXI slave must be reset together with the core domain (``rst_n``), because a core reset drops every
transfer in flight.

Throughput and latency
----------------------

The target is 7,960 input bytes per 1,000 cycles with eight tunnels resident, measured at 7,997 at run R06. It
holds for jobs of whole beats whose data compresses, framing included, to 8/9 or less, because the output
carries one word a cycle for all eight engines. On incompressible data the output limits the subsystem to
64 / 9 = 7.1 bytes a cycle, and short jobs that leave the last beat partly empty use the input bus less well (a
41-byte job takes 48 bytes of bus). A job that waits for a history swap adds the swap.

A byte that ends a literal or a match reaches its engine's token register at most 13 cycles after its beat's
acceptance on ``in_*`` plus its index in the beat, when the engine was idle and its token credits free. The
packer and the output merger come after this count.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pin
     - period
     - use
   * - ``clk``
     - 8.0 ns
     - core clock. The job input, the output and AXI are synchronous to it.
   * - ``ring_clk``
     - 40 ns
     - control ring, asynchronous to ``clk``
   * - ``scan_clk_top``
     - 40 ns
     - test clock of the top's own flops and of the lockup latches
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns
     - test clock of partition 0 to 3

No clock is divided inside the block, and no clock leaves it. Setup uncertainty is 240 ps on ``clk`` and 1 ns
on the ring and scan clocks, and hold uncertainty is 50 ps on all of them. Each partition's ``clk`` pin is
driven early by the insertion delay in the partition's timing view, so the partitions' flops line up with the
top's. Its functional input comes from the ``clk`` port's own tree, ahead of the core clock mux, so that in
test the pin sees ``scan_clk_pk`` alone. The core and ring clock muxes stand at the centre of their flops.

Every port budget below counts from the mean arrival of the port's clock at the block's port registers, not
from the clock pin. The chip's registers on these interfaces should therefore be clocked that much after the
clock reaches the block's pin, or the difference comes out of the budget. At run R06 the mean arrivals, and
the spread over the port registers at the slow corner, were:

============================  ==========  ==========  ==========  ==========================
clock, mode                   slow (ns)   typ (ns)    fast (ns)   spread (ns)
============================  ==========  ==========  ==========  ==========================
``clk``, func and mbist       2.62        1.63        1.07        0.10 over 790 registers
``ring_clk``, func and mbist  3.01        1.87        1.24        0.08 over 18 registers
``scan_clk_top``, shift       2.61        1.60        1.01        0.35 over 808 registers
============================  ==========  ==========  ==========  ==========================

Scan clocks and lockup latches
------------------------------

With ``scan_mode`` high, clock muxes in the top give the top's flops ``scan_clk_top`` and both clock pins of
partition ``k`` ``scan_clk_pk``. The five groups shift on staggered edges so that their current peaks do not
add. In shift the test controller must raise ``scan_clk_top`` at 0 ns and ``scan_clk_p0`` to ``scan_clk_p3`` at
4, 8, 12 and 16 ns of the 40 ns period, each high for 20 ns. In capture all five must rise together at 0 ns.

Chain ``c`` runs from ``scan_in[c]`` through a segment of the top's flops, a lockup latch, and segment
``c mod 8`` of partition ``c / 8`` to ``scan_out[c]``. The 32 lockup latches (sg13g2_dllrq_1) are clocked from
the top's muxed core clock, which is ``scan_clk_top`` in test, and are transparent while it is low. A latch
closes at the top's rising edge and keeps the bit that the top's last flop held before that edge, and the
partition's first flop takes it at 4 to 16 ns, before the latch opens again at 20 ns. So the stagger must stay
inside the first half of the period. At run R06 the chains hold 1,007 to 1,009 flops (216 or 215 in the top
segment), one load takes about 1,010 shift cycles, and every chain was flushed in a shift simulation of the
routed netlists.

Sign-off times these edges at their nominal times, with the uncertainties above.

A scan test holds ``scan_mode`` high throughout, and the interface document's section Scan test gives its
tester cycles. ``scan_mode`` may change only while every clock pin is low, at least two dead cycles (cycles
with no pulse) before the first scan pulse and after the last one. ``scan_en`` may change only in the dead
cycle that follows the last load cycle and in the capture cycle, each time between 0 and 18 ns after the
start of the cycle, counted from the mean arrival of ``scan_clk_top`` like every other port budget. Capture
mode times these changes at every scan flop and every clock gate's test enable of both levels. Each change is
checked for hold against an edge at the start of its cycle, which comes after every real edge before it, and
for setup against the edge 40 ns later. The partitions' timing views carry setup and hold checks of
``scan_en`` against both clock pins, so the top's own sign-off times ``scan_en`` to the partitions' pins, and
flat timing times the whole paths to every flop and clock gate.

``scan_en`` is distributed as a buffer tree at both levels. The placement takes every net of a thousand sinks
or more that is neither a clock nor a constant, removes the buffers that the timing-driven placement strung on
it, groups the sinks eight at a time by location and puts a buffer at the centre of each group, and groups
those buffers again until the driver's own load fits Liberty's fanout limit of 8. The trees are then kept out
of timing repair. In each partition the port's buffer drives four levels of 2, 13, 101 and 805 buffers to the
6,439 scan flops and clock gates. At the top it drives the four partitions' pins directly and a tree of the same
depth over the top's 6,908 scan flops. The placement's report ``place_trees.txt`` lists each tree's levels and
fanouts. Flat timing of run R11, the release run of 1.2, gives these arrivals after the pin, and fails a tree
whose latest arrival is over 5 ns:

====================================================  ===============  ===============
``scan_en`` or ``scan_mode`` from its pin to (R11)      fast (ns)        slow (ns)
====================================================  ===============  ===============
``scan_en``, the top's 6,908 scan flops                 1.07 to 1.91     1.92 to 3.53
``scan_en``, the partitions' 25,756 scan flops and      0.99 to 1.84     1.86 to 3.27
clock gates
``scan_en``, all 32,664 scan flops and clock gates      0.99 to 1.91     1.86 to 3.53
``scan_mode``, its 20 clock and reset muxes             0.14 to 0.56     0.29 to 1.23
====================================================  ===============  ===============

That leaves 16.7 ns of setup at the slow corner when ``scan_en`` changes at 18 ns, and 0.53 ns of hold at the
fast corner. Release 1.1 (run R10) left ``scan_en`` to the electrical repair, which built a string of up to 39
buffers in each partition, and reached the last flops 18.22 ns after the pin with 2.24 ns of setup to spare.
The top's own sign-off reads the same setup as flat timing within 5 ps, and hold within 10 ps, because the
views give each partition pin the worst of its flops' checks.

Nets of a thousand sinks
~~~~~~~~~~~~~~~~~~~~~~~~

These are every net of a thousand sinks or more in the synthesized netlists. Delays and slack are flat
timing's at the slow corner in ``func`` (run R11), except for ``scan_en``, whose are in ``capture``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - net
     - sinks
     - distribution
     - delay after the driver, worst slack
   * - ``scan_en``, each partition
     - 6,439
     - tree, five levels with the port's buffer
     - 1.86 to 3.27 ns from the top's pin, setup +16.7 ns
   * - ``scan_en``, top
     - 6,908 and 4 partition pins
     - tree, five levels with the port's buffer
     - 1.92 to 3.53 ns, setup +16.7 ns
   * - core reset after the test bypass, each partition
     - 2,620
     - tree of three levels under a 16x buffer beside the bypass mux, at most five buffers deep with
       the electrical repair's on the leaves' nets
     - 0.98 to 2.51 ns, recovery +4.03 ns
   * - core reset after the test bypass, top
     - 4,219
     - tree of four levels under a 16x buffer, up to 11 buffers deep where the electrical repair
       strung buffers on leaves' nets in the sparse street for its noise rule at reset pins
     - 1.17 to 3.09 ns, recovery +3.70 ns
   * - ``clk`` and the muxed core clock
     - 2,872 (partition), 6,650 (top)
     - clock tree
     - given under Clocks
   * - tie-high nets (BIST pins of the SRAMs and constant inputs)
     - 4,219 (partition), 2,961 (top)
     - tie cells, at most 8 pins each
     - constant, not timed

The ring resets, ``scan_mode`` and the BIST controls have fewer than a thousand sinks. Release 1.1 reached the
partition's reset pins through a string of up to 25 buffers and the top's through 16.

In capture all five scan clocks rise together, so paths from the top's flops into the partitions depend on
how closely the chip aligns the five pins. The chip may skew them against each other by up to 150 ps, on top
of the 50 ps hold uncertainty, and capture mode times every path between two different scan clocks with a
hold uncertainty of 0.20 ns. Each partition is timed alone on one scan clock, so only the top and flat timing
see the budget, and the top's layout repairs it. At R10 the top signed off hold at +0.097 ns in capture
with the budget, flat timing read +0.048 ns on register paths, and the top's hold buffers took 1.12% of its cell
area (limit 2%). The cost of each further 50 ps was measured on T10, whose top took 1.38% before the budget.
There 80 hold endpoints of the top (154 in flat timing) fell below 0 with the budget, the worst by 0.046 ns
(0.066 ns flat), all on paths from the top into the partitions, and the top's capture-mode hold repair, which
aims 0.1 ns past the check, added:

===========================  ==========================  =====================  ====================
skew between scan clock      delay cells added on T10     top's hold buffers      worst hold in flat
pins (hold uncertainty)                                   (limit 2%)              timing after repair
===========================  ==========================  =====================  ====================
none (0.05 ns)               none                         1.38%                   not run
100 ps (0.15 ns)             373, 2,783 um2               1.67%                   not run
150 ps (0.20 ns)             644, 4,812 um2               1.89%                   +0.048 ns
200 ps (0.25 ns)             980, 7,424 um2               2.17%                   not run
===========================  ==========================  =====================  ====================

Each further 50 ps of skew cost 270 to 340 delay cells there, about a quarter of a percent of the top's cell
area, so on T10 150 ps was the largest budget in steps of 50 ps that the limit of 2% affords. The R10 layout
repaired the same budget with less, because its placement and clock tree differ from T10's.

The repair only works if the five trees end in capture where the functional tree ends. Behind each clock mux
the tree is the same in every mode, but in front of it ``clk`` passes the top's tree down to its taps while
each scan clock comes from its own pin. Without a correction the top's flops took the capture edge 0.77 ns
earlier against the partitions than in function, and capture-mode hold missed by 0.468 ns. So the top's clock
tree stage reads every scan clock mux's output in both modes and puts delay cells in front of its test input
until the test edge arrives there as late as the functional edge does, within about 0.03 ns at the slow corner.
A partition's ``ring_clk`` pin is the exception. In function it runs on its own clock, but the partition
balances its two trees for both pins rising together, so in test that pin takes the arrival of the same
partition's ``clk`` pin. Each scan clock's first buffer stands at its pin, and the cells and the scan clocks'
nets are held from later repair. The chip must still rise the five pins together within the 150 ps above.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain of both levels. Each may assert at any
time, alone or with the other, and is released through a two-flop synchronizer in each level and domain, so
its clock must run for the release to happen. In test (``scan_mode`` high) the synchronizers are bypassed and
the pins drive the resets directly. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``rst_n``
     - The subsystem is disabled and every history is discarded, so every tunnel is empty and unsynchronized.
       Jobs open at the reset are lost without output, and a swap and write-backs in flight are abandoned.
       The engines sweep their heads and the top sweeps the tunnel-state RAM, which takes 512 cycles. Until
       then, and until the ring sets the enable again, ``in_ready``, ``axi_rready`` and ``axi_bready`` stay low
       and no output or AXI request is valid. The ring keeps working, and the counters keep their values.
   * - ``ring_rst_n``
     - The ring nodes, the ring side of the crossings to the core, the counters and the ring-side registers
       are cleared, and a frame in flight is lost. The configuration and the traffic go on unchanged.

After a core reset the source must start again at a job boundary on every tunnel, and the ring master must
write the history base and then set the enable. A CONTROL write that the core takes just before a core reset
is applied again when the reset ends, so the ring master must not write CONTROL shortly before it asserts
``rst_n``. The interface document's section Resets gives every effect with its timing, and what an access in
the first cycle after each reset does.

Port budgets
------------

The table gives the part of the period that the chip may use outside the block, as input and output delays
counted from the mean clock arrival above. Every minimum delay is 0 ns, so the chip's paths to and from the
block must meet hold on their own. The output load assumed is 20 fF, and inputs are driven by a
sg13g2_buf_2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - ``func`` and ``mbist``
     - ``shift`` and ``capture``
   * - ``in_*``, ``out_*``
     - 3.2 ns on ``clk``
     - 18 ns on ``scan_clk_top``
   * - ``axi_*``
     - 4.4 ns on ``clk``
     - 18 ns on ``scan_clk_top``
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns on ``ring_clk``
     - 18 ns on ``scan_clk_top``
   * - ``scan_in*``
     - 4.0 ns on ``clk`` (idle)
     - 18 ns on ``scan_clk_top``
   * - ``scan_out[c]``
     - 3.0 ns on ``clk`` (idle)
     - 18 ns on ``scan_clk_pk``, ``k = c / 8``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, bounded at 8 ns inside the block
     - held high in ``shift``, 18 ns on ``scan_clk_top`` in ``capture``

The scan outputs get only 3.0 ns outside in functional mode, because each leaves a partition's last flop and
crosses half the die inside the block.

Control ring and MBIST
----------------------

The ring carries 8 data bits and a frame marker on ``ring_clk`` from ``ring_in_*`` through the top's node and
the four partitions' nodes to ``ring_out_*``, and every byte leaves 11 ring cycles after it entered. A frame is
four bytes (header with hop count and write flag, address, data, status), marked on its first byte. A node
serves the frame whose hop count reaches 0 there: 0 for the top, 1 to 4 for partitions 0 to 3. For example, a
write of 1 to the top's CONTROL goes out as 0x10, 0x01, 0x01, 0x00 with the marker on the first byte. The
interface document's section Control ring gives the frame and the registers. The history base must not change
while any tunnel has history in chip memory, because later loads would read the new window as valid history.

MBIST of all 28 SRAMs is started from the top's node, and only while the subsystem is disabled and idle. The
status register shows whether a start was refused. A run takes about 10,800 cycles and ends with the
initialization of a core reset, with the configuration kept, so every tunnel is empty and unsynchronized
afterwards.

Outline and pins
----------------

The job input is on the west edge, the output on the east edge, AXI on the north edge, and ring, scan, clocks
and resets on the south edge. Every signal pin is 0.2 x 1.0 um and reaches the die edge. Each position along the
edge holds two pins, one on each of the interface's two layers. The table is written from
the final DEF by ``make doc-tables``.

.. Written by scripts/pin_table.py from the final DEF of run R15. Do not edit.

Positions are pin centres along the edge, x from the west edge for the north and south edges, and y from
the south edge for the west and east edges.

=====================  ====  =====  ======================  ====================
interface              pins  edge   layers                  position (um)
=====================  ====  =====  ======================  ====================
job input              105   west   Metal3 53, Metal5 52    1,213.80 to 1,475.88
output                 110   east   Metal3 55, Metal5 55    1,252.02 to 1,365.42
AXI4 master            378   north  Metal2 189, Metal4 189  1,545.60 to 1,726.08
control ring           18    south  Metal2 9, Metal4 9      1,583.04 to 1,602.24
scan data and control  66    south  Metal2 33, Metal4 33    1,611.84 to 1,691.04
scan clocks            5     south  Metal2 3, Metal4 2      1,607.04 to 1,611.84
clocks and resets      4     south  Metal2 2, Metal4 2      1,580.64 to 1,604.64
=====================  ====  =====  ======================  ====================

Supply pins, whole straps across the die:

===  =========  ==============  ======  ==========  ==========  ===================
net  layer      runs            straps  width (um)  pitch (um)  centres (um)
===  =========  ==============  ======  ==========  ==========  ===================
VDD  TopMetal1  north to south  54      12.5        60          x 60.60 to 3,240.60
VDD  TopMetal2  east to west    43      5           60          y 48.78 to 2,568.78
VSS  TopMetal1  north to south  54      12.5        60          x 30.60 to 3,210.60
VSS  TopMetal2  east to west    44      5           60          y 18.78 to 2,598.78
===  =========  ==============  ======  ==========  ==========  ===================

393 of the 654 TopMetal2 tracks (4 um apart) keep the 2 um spacing of a 2 um wire from every supply strap.

.. End of the written table.

Routing over the block
----------------------

The top routes its signals on Metal1 to TopMetal1, and only TopMetal1 crosses the partitions, whose own signals
stay on Metal1 to Metal5. The chip may therefore route nothing over the block below TopMetal2. TopMetal2 carries
only the top's supply straps, which run east to west with the rails alternating every 30 um. Chip wires on
TopMetal2 can run east to west on the free tracks between them, nine in every 60 um, as counted under the pin
table. A north-to-south wire on TopMetal2 would cross the straps. Note that the abstract obstructs TopMetal2
over the whole die except at the twelve supply taps (section Power), so a router that reads it uses none of
these tracks. A chip that needs them must take an abstract with TopMetal2 open between the straps.

Neither level contains metal fill, and density was not checked on any layer. The straps cover 17% of
TopMetal2 over the block, under the 25% minimum density of the technology LEF. Fill over the block is left to
the chip, and it must keep clear of the block's wires.

Power
-----

The block is fed at six taps per rail from the chip's TopMetal2 grid, three on the north edge and three on the
south edge, near a sixth, a half and five sixths of the width. Inside, TopMetal2 spreads the current east to west,
the top's TopMetal1 straps carry it north to south, and each partition takes it on its own TopMetal1 straps.

The outermost TopMetal2 strap at both edges is VSS and the next one in is VDD. Each tap is a TopMetal2 stub,
20 um wide, that runs from its rail's strap straight to the die edge and ends there in a pin of 20 x 5 um. A VDD
stub passes through a 30 um gap in the VSS strap, which leaves 5 um of space on each side. The pieces of the VSS
strap stay joined through the TopMetal1 VSS straps below them, and every stub lies over a TopMetal1 strap of its
own rail, so no via falls in a gap. The chip therefore reaches each tap on TopMetal2 from outside the block
without crossing the other rail. The VDD and VSS taps of a pair stand 30 um apart, centre to centre. The abstract
gives the twelve tap pins as VDD and VSS pin shapes at the edge, and its TopMetal2 obstruction leaves them open
with 5 um of space toward the block. The straps of both layers remain pins of the block, listed with the signal
pins, but the abstract covers them, so the taps are the only place to connect. A tap carries at most 56 mA at
1.25 times the functional peak (44.4 mA over the peak window on the layout of run R15), and the technology LEF
allows 16 mA per um of TopMetal2 width, 320 mA for a stub.

The drop analysis feeds each tap as an ideal source at the middle of its pin, 2.5 um inside the edge. A chip
grid that feeds the taps unequally moves current between them. The currents below are the sign-off's static
drop runs of run R15 at the typical corner, over the workload's peak window, which the specification takes as
the functional peak (277.1 mW, four partitions at 52.2 mW each), and over the shift run at 40 ns (85.1 mW,
partitions at 12.7 mW). They are estimates, because the activity comes from a run without cell delays and the
partitions are counted at their own measured power. The north taps carry the most, up to 44.4 mA near x 2,700
um.

.. Written by scripts/tap_currents.py from the static drop runs of run R15. Do not edit.

====  =======  ========  ========  =========  ===============  ==========
rail  edge     x (um)    y (um)    layer      functional (mA)  shift (mA)
====  =======  ========  ========  =========  ===============  ==========
VDD   north    540.60    2,614.54  TopMetal2  44.2             13.6
VDD   north    1,620.60  2,614.54  TopMetal2  39.1             12.0
VDD   north    2,700.60  2,614.54  TopMetal2  44.4             13.5
VDD   south    540.60    2.50      TopMetal2  35.3             11.0
VDD   south    1,620.60  2.50      TopMetal2  32.1             9.9
VDD   south    2,700.60  2.50      TopMetal2  35.7             10.8
VDD   all six                                 230.9            70.9
VSS   north    570.60    2,614.54  TopMetal2  42.4             13.1
VSS   north    1,650.60  2,614.54  TopMetal2  38.5             11.8
VSS   north    2,730.60  2,614.54  TopMetal2  40.6             12.5
VSS   south    570.60    2.50      TopMetal2  37.5             11.5
VSS   south    1,650.60  2.50      TopMetal2  36.2             11.1
VSS   south    2,730.60  2.50      TopMetal2  35.8             10.9
VSS   all six                                 230.9            70.9
====  =======  ========  ========  =========  ===============  ==========

.. End of the written table.

Drop budget. The specification allows 2% per rail at 1.25 times the functional peak, measured from the taps.
That is 1.6% at the measured peak, shared as 0.3% in the partition and 1.3% in the top, so on paper the block
takes the whole 2% and leaves the chip none. Over the peak window, in the trial on the layout of run R12, the top
dropped 0.66% on VDD and 0.83% on VSS from the taps, and a partition 0.040% and 0.069% from its pins, so at most
0.70% and 0.90% at the measured peak, or 1.12% at 1.25 times it. VSS drops more than VDD because the gaps for
the VDD taps cut the outermost VSS strap into four pieces at each edge. Note that the solver ties each source to
the grid nodes up to about 15 um from its point, so it feeds most of a stub as ideal. By hand, at 1.25 times the
peak tap current (55 mA on VDD and 53 mA on VSS) and 14.5 mOhm per square, a VDD stub (46 um of 20 um TopMetal2)
adds 1.8 mV (0.15%) and a VSS stub (16 um) 0.6 mV (0.05%), so the block's worst rail is VSS at 1.18%. If the
chip's budget from its supply to every cell is also 2%, the chip's grid may drop up to 0.82% (9.8 mV) at 1.25
times the peak on its way to the taps. In shift the top dropped 0.20% and 0.27% and a partition under 0.02%
(run R10).

Electromigration is checked on both levels by ``make check-em``, which ``make signoff`` runs on the same drop
runs. It compares the current of every wire segment and via array in the solver's grid, including the supply pins
of the cells and SRAMs that the solver takes as wires, with the technology LEF's DC current density. That is 1 mA
per um of width on Metal1, 2 mA on Metal2 to Metal5, 15 mA on TopMetal1 and 16 mA on TopMetal2, and per cut
0.4 mA on Via1 to Via4, 1.4 mA on TopVia1 and 10 mA on TopVia2, the figures that the SG13G2 Process
Specification (section Maximum Current Densities) gives for 11 years at 105 C. Functional currents are taken at
1.25 times the run, and shift currents as run. A via array carries the sum of the solver's paths through it. The
contact layer has no limit in the LEF and no grid wire, so it is listed as not checked. Over the peak window at
1.25 times, in the trial on the layout of run R12, the top's highest ratio was 0.39 of the limit, inside a cell's
own Metal1 supply pin (0.26 um wide) under the north VSS taps, with the top's grid at 0.36 on TopMetal2 (28.4 mA
in a 5 um VSS strap beside the tap at x 570.60 um), 0.21 on TopMetal1 and 0.20 on TopVia2. The partition's
highest was 0.25, again inside a cell's supply pin, and 0.16 on a Metal1 rail. Its vias stayed under 0.04.
Shift stayed under 0.13 at both levels (run R10). The partition's TopMetal1 straps are the sources of its own
run, so they carry no current there, and the top's run judges them as the partitions' pins. Each report
(``build/handoff/LEVEL/em_MODE.txt``) gives the worst ratio of each layer and the 20 highest places.

Hand-off views
--------------

``make views`` builds both routed levels and collects their views under ``build/handoff``, one folder per
level. Logs and the nominal extraction go to ``build/handoff/work``. Both levels signed off at run R11, the
release run of version 1.2, and figures that rest on the SRAMs' data sheet alone are estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the partitions' GDS merged into the top's
   * - ``LEVEL.lef``
     - abstract; the partition's leaves TopMetal1 open between its supply pins for the top's straps, and the
       top's shows its twelve supply taps as pins at the north and south edges, open in its TopMetal2
       obstruction
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - timing model of each corner, each written in a session of its own so that the fast model keeps the
       fast clock-to-output; the partition's also checks ``scan_en`` against ``clk`` and ``ring_clk``
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the DEF at nominal RC, with 12% more capacitance at the slow corner and 12% less at the
       fast corner, as the sign-off extracts them
   * - ``LEVEL.v``
     - scan-inserted netlist
   * - ``LEVEL.chains.json``
     - scan chain definitions
   * - ``LEVEL_CORNER.MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist`` at each corner, standing alone
   * - ``ir_func/``, ``ir_shift/``
     - static IR drop of each rail and the table of supply taps (``make handoff-ir``, after the sign-off runs)
   * - ``em_func.txt``, ``em_shift.txt``
     - electromigration of the supply grid, worst ratio of each layer (``make check-em``)

The functional constraints hold ``scan_en`` low, so a model written from them alone has no arcs on it. The
partition's models therefore come from two sessions at each corner. The first writes the model from the
functional constraints. The second frees ``scan_en`` and writes a model from which only ``scan_en``'s four
timing groups (setup and hold against ``clk`` and against ``ring_clk``) are copied into the first, so every
other arc stays as the functional constraints give it. Freeing ``scan_en`` in the first session would have
changed every clock-to-output arc a little, because the scan flops' clock-to-output depends on their scan
enable. The second session reads the cell library that the sign-off reads (the platform's copy), and the first
the kit's later revision, as the layout does. On the R10 layout the kit's revision put the ``scan_en`` checks
0.39 ns pessimistic against the partition's sign-off, and it reads the functional arcs up to about 20 ps
pessimistic as well.

The SDC files need nothing but the netlist and the timing views. Our constraints count each port budget from
the clock's mean arrival at the registers, which a helper of the sign-off installation finds on the built tree.
The hand-off copy is resolved on the routed layout by ``scripts/handoff_sdc.tcl``, which keeps the comments and
order of the constraints and writes every delay as a number against a named register clock pin, the one
nearest the clock's mean arrival. The sign-off times one corner at a time and picks that pin afresh at each,
and the pin changes with the corner because the branches of the tree do not all scale alike. So every corner
gets its own SDC, resolved with only that corner's Liberty and parasitics loaded, and it must be read with the
Liberty and SPEF of the same corner. Apart from the header, the three files of a mode differ only in their
reference pins. For example, the partition's functional SDC counts the job inputs from
``swap_write_data_q[51]$_DFF_PP0_/CLK`` at the slow corner and from
``g_engine[0].u_engine.u_input.g_entry[1].entry[52]$_DFF_P_/CLK`` at the fast corner. Read at the fast
corner, the slow corner's file gave the partition 0.013 to 0.017 ns less hold than the sign-off (run R08),
because its worst hold there is a port path.

The chain definitions list, for each chain, its ``scan_in`` and ``scan_out`` ports, its length in flops and its
segments in shift order. Each segment gives its clock in shift mode, the edge it shifts on and its cells, so a
lockup latch is a segment of its own, transparent while its clock is low. The ``clocks`` entry gives each clock's
port and edges. Chain 0 of the top, for example, has 216 flops on ``scan_clk_top``, the latch
``g_lockup[0].u_lockup.u_cell``, and 792 flops of ``u_part0`` on ``scan_clk_p0``, 1,008 in all. Shift needs
``scan_mode`` and ``scan_en`` high.

The tap table gives each tap's current and the worst drop among the cells nearest to it. The drop at the tap
itself is zero, since the analysis takes each tap as an ideal source. The partition has no taps, because it is
fed over every supply pin of its abstract.

.. list-table:: Top, functional mode, run R11
   :header-rows: 1

   * - rail
     - tap currents
     - worst drop near a tap
   * - VDD
     - 30.0 to 41.6 mA (215.3 mA in all)
     - 6.27 to 6.83 mV (0.52 to 0.57%)
   * - VSS
     - 33.5 to 39.4 mA
     - 8.95 to 9.26 mV (0.75 to 0.77%)

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the views as an integrator would, and ``make signoff`` runs it. For each mode at
each of the three corners, a fresh session of the open timer that the sign-off uses reads the level's hand-off
netlist, Liberty and SPEF and the hand-off SDC of that mode and corner, with nothing of the sign-off
installation. It fails on a constraint that matches nothing, on anything that ``check_setup`` reports, on a
port that is timed for hold and not for setup, and on worst setup or hold more than 10 ps away from the
level's own sign-off run. The abstract, the three Liberty models and the netlist must agree on every pin and
direction. The partition's models are also timed alone in capture, with ``scan_en`` arriving where the
hand-off netlist's capture run finds it, and their worst ``scan_en`` setup and hold at each corner must lie within
10 ps of the partition sign-off's worst paths from ``scan_en``. ``make check-handoff-bad`` shows each check
failing on a bad input, among them models with ``scan_en``'s checks removed and models with only its setup
check against ``clk`` removed, and the slow corner's
shift SDC read at the fast corner, which gives the partition 0.016 ns less hold than the fast corner's own.

.. list-table:: Hand-off checks at run R11: largest difference from the R11 sign-off runs over the four modes, in ns
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
     - pins
   * - ``lzs_part``
     - 0.000001
     - 0.000001
     - 0.000001
     - 640 agree
   * - ``lzs_part``, ``scan_en``
     - 0.009668
     - 0.007617
     - 0.006717
     -
   * - ``lzs_top``
     - 0.000000
     - 0.000000
     - 0.000001
     - 686 agree

Both levels thus read every mode's worst slack within 0.000001 ns of the sign-off's, with the top timed on the
partition's hand-off model. The partition's models read its ``scan_en`` checks up to 9.7 ps pessimistic, because a
model gives the pin one check, the worst over its 6,439 flops and clock gates, and that leaves only 0.3 ps of the
tolerance. Only ``rst_n`` and ``ring_rst_n`` are timed for setup and not for hold,
because their hold is cut. Note that a timer which counts an output delay from the early clock arrival at
its reference pin reads less setup on the port paths than the sign-off. The router's own timer does so, and
read 0.060 ns less at the partition's fast corner and 0.072 ns less at the top's slow corner (on
``axi_wdata[67]``, 0.158 ns less than the sign-off's 0.637 ns).

What was checked
----------------

Both levels ran the sign-off command in every mode, with a second configuration for the shift power, at run
R11, the release run of version 1.2 from a clean checkout at commit e1e8df8. Both levels are signed off:
SIGNOFF PASS in all four configurations, 29 checks for the partition and 30 for the top. ``signoff/pending`` lists one open item of the project's own checks, the partition's utilization of
66.6% after routing against the specification's 66%. The release runs of the sign-off command are given in the
run record of R11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``lzs_part``
     - ``lzs_top``
   * - setup, slow corner with 5% OCV, every mode
     - +0.264 ns
     - +0.567 ns
   * - hold, slow and fast corners, every mode
     - +0.080 ns (fast)
     - +0.088 ns (fast)
   * - port budgets, port skew, slew, load, fanout
     - pass
     - pass
   * - static drop, functional and shift
     - 0.062% and 0.013%
     - 0.77% and 0.27%
   * - LVS
     - pass
     - pass, partitions as black boxes
   * - DRC
     - pass, the kit's SRAMs as black boxes
     - pass, partitions and the kit's SRAMs as black boxes
   * - antennas
     - pass
     - pass
   * - testbench on RTL and netlists
     - pass (22 of 22 gate-level runs)
     - pass (18 of 18 gate-level runs)
   * - mutants caught
     - 26 of 30 (27 of 30 with mutant 23 set aside), 19 of 20 in control logic
     - 28 of 30, 17 of 20 in control logic
   * - equivalence and crossings
     - pass
     - pass
   * - scan shift through every chain
     - 8 chains
     - 32 chains
   * - scan capture, every bit
     - 6,339 bits
     - 32,264 bits
   * - electromigration, functional at 1.25 times and shift
     - pass, worst 0.24 of the limit
     - pass, worst 0.36 of the limit

Flat timing of both routed levels, with each partition instance on its own parasitics, passes in every mode
with +0.262 ns of setup and +0.081 ns of hold on register paths (run R11), and ``scan_en`` in capture with
+16.7 ns of setup and +0.533 ns of hold at all 32,664 scan flops and clock gates. Its cells now come from the
platform's copy of the library, as the sign-off reads them, which read R10's layout 0.11 ns better in setup than
the kit's revision. On the top's ports with no chip around them it reads -0.001 ns of hold at the fast corner
in ``func`` and ``mbist``, against the top's own budgets; the top's sign-off times the same ports at +0.088 ns,
and the chip's timing of these ports decides.

Not run or not covered at run R11:

- The partition's utilization is 66.6% after routing, over its limit of 66%, and its functional setup fell
  from +0.496 to +0.264 ns against R10 (the README gives the causes).
- Metal density and fill were not checked, nor was the timing of ``scan_mode`` changes, which the test
  procedure makes with two dead cycles against a delay of at most 1.23 ns (flat timing, R11).
- The drop analysis leaves out most of each tap stub's resistance (by hand at most 0.15%, above).
- The swap time meets its 300 cycles with no margin.
- The MBIST fail flags are tested through the ring with one stuck cell in partition 0's SRAM 5 only.

Integration notes
=================

These notes are for the team that places the LZS compression subsystem in the VPN processor. The subsystem is
one hardened top, ``lzs_top``, which holds four copies of the hardened partition ``lzs_part``. Chip integration
sees only the top: its pins, its clocks and resets, its supply taps and its hand-off views. The port tables and
register maps are in the interface document, and the design is described in the specification.

Job source
----------

The classifier sends jobs on ``in_*``, one packet of one tunnel per job, 8 bytes a beat. Every beat carries the
job's tunnel, sequence number and total length in bytes, and the last beat holds ``((len - 1) mod 8) + 1``
bytes in its low bytes. The top counts bytes itself, so there is no last-beat flag. The source must keep two
rules:

1. It never interleaves two jobs of one tunnel, and it sends the jobs of a tunnel in sequence order.
2. It keeps at most eight jobs open at once (first beat sent, last beat not yet sent).

Under these rules some engine always empties without further input, so the input cannot deadlock. The top
enforces both rules: a first beat that would open a second job of a tunnel, or a ninth open job, is rejected,
and so is a job of length 0. A rejected job's beats are consumed and dropped, and one record with status 3 goes
out in the tunnel's order. A source that breaks the rules faster than the top can queue records (four waiting
records) loses records, although the ring counter still counts every reject, and a rejected multi-beat job can
then produce one record per beat. Neither happens to a source that keeps the rules.

After a core reset every tunnel is unsynchronized and its first job sets its sequence number. Later, a job
whose number is not the tunnel's next is rejected with status 2, and the tunnel's next number becomes the
rejected one plus one. So one lost packet costs one rejected job, not the tunnel. After a core reset the source
must start again at a job boundary on every tunnel: jobs that were open at the reset are lost, and the top takes
the next beat of each tunnel as a first beat.

Output
------

The cipher engines take 64-bit words on ``out_*``. A tunnel's words leave in job order, and within a job in
stream order. Words of different tunnels interleave freely. ``out_bytes`` counts the job's compressed bytes up
to and including the word, so the last word (``out_last``) gives the job's size and its valid bytes. A
rejected job is a single word with ``out_bytes`` 0 and data 0. Status 1 on a job means that its tunnel's history
was emptied by a failed AXI transfer before the job, so the peer must reset its decompression history for that
tunnel before it decodes the job.

Chip memory
-----------

The top is an AXI4 master with 128-bit data and a single ID. It uses INCR bursts of 16-byte beats, with all
write strobes set, and never crosses a 4 KB boundary. Tunnel ``T`` owns the 2 KB block at
``{base[31:20], T, 11'b0}``, where the history base is set over the control ring. The 1 MB window at the base
must belong to the subsystem alone.

The swap budget assumes that chip memory returns the first read beat within 32 cycles of the address handshake
and can deliver one beat a cycle after that (the top takes one every two cycles). The budget has no margin, so
every cycle of extra read latency adds a cycle to the 300-cycle swap. A slower memory makes swaps slower but
never wrong. The top never reads a tunnel's block while a write-back of it is outstanding, so chip
memory needs no ordering between its read and write channels. Any response other than OKAY empties that
tunnel's history, marks its next job with status 1 and counts on the ring. The AXI slave must be reset together
with the core domain (``rst_n``), because a core reset drops every transfer in flight.

Throughput
----------

The target is 7,960 input bytes per 1,000 cycles with eight tunnels resident, which the specification derives.
It holds for jobs of whole beats (a 41-byte job uses 48 bytes of bus) whose data compresses, framing included,
to 8/9 or less, because the output carries one word a cycle for all eight engines. An engine closes a job with
the first byte of the next one, so back-to-back jobs cost it no cycle. On incompressible data each job costs its
engine one extra cycle for the end marker, and the output limits the subsystem to 64 / 9 = 7.1 bytes a cycle.

Latency
-------

A byte that ends a literal or a match reaches its engine's token register at most 13 cycles after it could enter
without contention: its beat's acceptance on ``in_*`` plus its index ``k`` in the beat. No contention means that
the engine is idle when the job's first beat arrives and its token credits are free. The packer and the output
merger come after this count, and a job waiting for a history swap adds the swap.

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
     - core clock; AXI is synchronous to it
   * - ``ring_clk``
     - 40 ns
     - control ring; asynchronous to ``clk``
   * - ``scan_clk_top``
     - 40 ns
     - test clock of the top's own flops
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns
     - test clock of partition 0 to 3

With ``scan_mode`` high a clock mux in the top gives each group its own scan clock. In shift the test controller
must raise ``scan_clk_top`` at 0 ns and ``scan_clk_p0`` to ``scan_clk_p3`` at 4, 8, 12 and 16 ns of the 40 ns
period, and in capture all five rise together. Setup uncertainty is 240 ps on ``clk`` and 1 ns on the ring and
scan clocks, and hold uncertainty 50 ps.

Inside the top each partition sees only two clock pins, ``clk`` and ``ring_clk``, both driven by the top's clock
muxes: in functional and MBIST modes they carry the top's ``clk`` and ``ring_clk``, and in test both carry
``scan_clk_pk``. The top drives each partition's ``clk`` pin early by the insertion delay in the partition's
timing view, so its flops line up with the top's. No clock is divided.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both may assert at any time, alone or
together, and each is released through a synchronizer inside each level. In test the synchronizers are bypassed
and the pins drive the resets directly. A core reset disables the subsystem, discards every history, clears the
resident table and sweeps the heads and the tunnel-state RAM, which takes 512 cycles. Until the ring sets the
enable again, ``in_ready``, ``axi_rready`` and ``axi_bready`` stay low, and so do ``out_valid`` and the AXI
valids. A CONTROL write that the core takes just before a core reset is applied again when the reset ends, so
the ring master must not write CONTROL shortly before it asserts ``rst_n``. A ring reset alone clears the ring's
transport, handshakes, counters and ring-side registers. It changes no configuration, and traffic goes on. The
interface document lists every effect and its timing.

Control ring and MBIST
----------------------

The ring carries 8 data bits and a frame marker on ``ring_clk`` from ``ring_in_*`` through the top's node and the
four partitions' nodes to ``ring_out_*``. A frame addresses a node by hop count: 0 for the top, 1 to 4 for
partitions 0 to 3. After a core reset the ring must write the history base and then set the enable. The base
must not change later, while any tunnel has history in chip memory, because later loads would read the new
window as valid history.

MBIST of all 28 SRAMs is started from the top's node, and only while the subsystem is disabled and idle. The
status register shows whether a start was refused. A run ends as a core reset does, so every tunnel is empty
and unsynchronized afterwards. The interface document gives the procedure and its duration.

Test
----

There are 32 scan chains. Chain ``c`` runs from ``scan_in[c]`` through a segment of top flops, a lockup latch
and a segment of partition ``c / 8`` to ``scan_out[c]``. At run R03 they hold 1,008 to 1,010 flops each. The
chain definitions are written by the layout flow and handed off beside the netlist.

Power
-----

The top's supply enters at six taps per rail from the chip's TopMetal2 grid, three on the north edge and three
on the south edge. The top's signals route up to TopMetal1, and its grid uses Metal5, TopMetal1 and TopMetal2.
Static IR drop is budgeted at 1.3% of the supply in the top and 0.3% in the partitions at the measured
functional peak, which is 2% at 1.25 times that peak. The chip grid must deliver the taps within the rest of the
chip's budget. The top's drop has not been analysed yet.

Outline and pins
----------------

The top is a rectangle at 1.25:1, with the job input on the west edge, the output on the east edge, AXI on the
north edge, and ring, scan, clocks and resets on the south edge. Its size follows from the partition's cell area
and is given in the specification's section Floorplan, with the run that made it.

Hand-off views
--------------

``make views`` builds both routed levels and collects under ``build/handoff``, per level, the GDS, the
scan-inserted netlist with its chain definitions, the SDC of every mode (``func``, ``shift``, ``capture``,
``mbist``), and for the slow, typical and fast corners the Liberty timing model and SPEF, with an abstract LEF.
Each corner's Liberty model and SPEF are written in a session of their own, so that the fast view keeps the
fast clock-to-output. The partition's abstract leaves TopMetal1 open between its supply pins for the top's
straps. Neither level has signed off (see the open items in ``signoff/pending``). Figures that rest on the
SRAMs' data sheet alone are estimates.

Integration notes
=================

These notes are for the team that places the LZS compression subsystem in the VPN processor. The subsystem is
one hardened top, ``lzs_top``, which holds four copies of the hardened partition ``lzs_part``. Chip integration
sees only the top: its pins, its clocks and resets, its supply taps and its hand-off views. Port tables and
register maps are in the interface document, and the design itself is described in the specification.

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
out in the tunnel's order. A source that breaks the rules faster than the top can queue records loses some
records (the ring counter still counts every reject), and a rejected multi-beat job can then produce one record
per beat. Neither happens to a source that keeps the rules.

After a core reset every tunnel is unsynchronized and its first job sets its sequence number. Later, a job
whose number is not the tunnel's next is rejected with status 2, and the tunnel's next number becomes the
rejected one plus one. So one lost packet costs one rejected job, not the tunnel.

Output
------

The cipher engines take 64-bit words on ``out_*``. A tunnel's words leave in job order, and within a job in
stream order. Words of different tunnels interleave freely. ``out_bytes`` counts the job's compressed bytes up
to and including the word, so the last word (``out_last``) gives the job's size and its valid bytes. A
rejected job is a single word with ``out_bytes`` 0 and data 0. Status 1 on a job means its tunnel's history was
emptied by a failed AXI transfer before the job, so the peer must reset its decompression history for that
tunnel too.

Chip memory
-----------

The top is an AXI4 master with 128-bit data and a single ID. It uses INCR bursts of 16-byte beats, with all
write strobes set, and never crosses a 4 KB boundary. Tunnel ``T`` owns the 2 KB block at
``{base[31:20], T, 11'b0}``, where the history base is set over the control ring. The block at that address must
belong to the subsystem alone: a 1 MB window aligned to 1 MB.

The swap budget assumes that chip memory returns the first read beat within 32 cycles of the address handshake
and one beat a cycle after that. A slower memory makes swaps slower but never wrong. The top never reads a
tunnel's block while a write-back of it is outstanding, so chip memory needs no ordering between its read and
write channels. Any response other than OKAY empties that tunnel's history, marks its next job with status 1
and counts on the ring. The AXI slave must be reset together with the core domain (``rst_n``).

Throughput
----------

The target is 7,960 input bytes per 1,000 cycles with eight tunnels resident. The input bus carries 8 bytes a
cycle and each engine takes one byte a cycle, so eight engines can at most match the bus. The bound depends on
the traffic, and the specification's throughput run uses traffic that meets all three conditions below:

- Whole beats: a job of ``n`` bytes takes ``ceil(n / 8)`` beats, so a partial last beat wastes bus cycles.
  Jobs of 2,048 bytes are 256 whole beats.
- One token cycle per job: the end marker takes a cycle of its engine, so a 2,048-byte job takes 2,049 engine
  cycles. Eight engines then reach at most 8 x 2,048 / 2,049 = 7.996 bytes a cycle, which is 7,996 per 1,000
  cycles.
- Output words: the output carries one 64-bit word a cycle for all eight engines, so a job must not produce
  more output words than its engine takes cycles. A 2,048-byte job must compress to at most 2,048 bytes
  including the 9-bit end marker and the padding to a byte. Incompressible data (9 bits a byte) limits the
  subsystem to 64 / 9 = 7.1 bytes a cycle. Data that compresses to 8/9 or less leaves margin.

Latency
-------

A byte that ends a literal or a match reaches its engine's token register at most 13 cycles after it could
enter without contention: its beat's acceptance on ``in_*`` plus its index ``k`` in the beat. No contention means
that the engine is idle when the job's first beat arrives and the token credits are free. Back-to-back jobs on
one engine add one cycle per job for the end marker. The packer and the output merger come after this count.
The engine-level check measures 11 cycles for every byte.

Clocks and resets
-----------------

========================  ========  ==========================================================
pin                       period    use
========================  ========  ==========================================================
``clk``                   8.0 ns    core clock; AXI is synchronous to it
``ring_clk``              40 ns     control ring; asynchronous to ``clk``
``scan_clk_top``          40 ns     test clock of the top's own flops
``scan_clk_p0`` to ``p3``  40 ns     test clock of partition 0 to 3
========================  ========  ==========================================================

With ``scan_mode`` high a clock mux in the top gives each group its own scan clock. In shift the test controller
must raise ``scan_clk_top`` at 0 ns and ``scan_clk_p0`` to ``scan_clk_p3`` at 4, 8, 12 and 16 ns of the 40 ns
period. In capture all five rise together. ``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Both may assert at any time, and each is released through a synchronizer inside each level. In test the
synchronizers are bypassed and the pins drive the resets directly.

A core reset disables the subsystem, discards every history, clears the resident table and sweeps the heads and
the tunnel-state RAM, which takes 512 cycles. Until the ring sets the enable again, ``in_ready``,
``axi_rready`` and ``axi_bready`` stay low, and so do ``out_valid`` and the AXI valids. A ring reset alone
clears only the ring's transport, handshakes and counters. It changes no configuration and traffic goes on.

Control ring and MBIST
----------------------

The ring carries 8 data bits and a frame marker on ``ring_clk`` from ``ring_in_*`` through the top's node and the
four partitions' nodes to ``ring_out_*``. A frame addresses a node by hop count: 0 for the top, 1 to 4 for
partitions 0 to 3. The frame format and every register are in the interface document.

MBIST of all 28 SRAMs is started from the top's node, and only while the subsystem is disabled and idle. The
status register shows whether a start was refused. A run takes about 10,300 cycles and ends with the same
initialization as a core reset, so every tunnel is empty and unsynchronized afterwards.

Test
----

There are 32 scan chains. Chain ``c`` runs from ``scan_in[c]`` through a segment of top flops, a lockup latch,
and a segment of partition ``c / 8`` to ``scan_out[c]``. The chain definitions are written by the layout flow
beside the netlist.

Power
-----

The top's supply enters at six taps per rail from the chip's TopMetal2 grid, three on the north edge and three
on the south edge. Static IR drop is budgeted at 1.3% of the supply in the top and 0.3% in the partitions, at
1.25 times the measured functional peak. The chip grid must deliver the taps within the rest of the chip's
budget.

Hand-off views
--------------

``make views`` builds the GDS, the abstract LEF, Liberty for the slow, typical and fast corners, the
scan-inserted netlist with its chain definitions, SPEF and the SDC for each mode, at both levels, under
``build/``. The figures these views carry are those of the last run in ``runs/``, and the README says whether
that run is signed off.

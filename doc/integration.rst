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
and a segment of partition ``c / 8`` to ``scan_out[c]``. At run R06 they hold 1,007 to 1,009 flops each. The
chain definitions are handed off beside the netlist (see Hand-off views below).

Power
-----

The top's supply enters at six taps per rail from the chip's TopMetal2 grid, three on the north edge and three
on the south edge. The top's signals route up to TopMetal1, and its grid uses Metal5, TopMetal1 and TopMetal2.
Static IR drop is budgeted at 1.3% of the supply in the top and 0.3% in the partitions at the measured
functional peak, which is 2% at 1.25 times that peak. The chip grid must deliver the taps within the rest of the
chip's budget. At run R06 the top drops 0.56% (VDD) and 0.61% (VSS) in functional mode and 0.20% and 0.22% in
shift, and each tap carries 30 to 41 mA in functional mode (see Hand-off views below).

Outline and pins
----------------

The top is a rectangle at 1.25:1, with the job input on the west edge, the output on the east edge, AXI on the
north edge, and ring, scan, clocks and resets on the south edge. Its size follows from the partition's cell area
and is given in the specification's section Floorplan, with the run that made it.

Hand-off views
--------------

``make views`` builds both routed levels and collects their views under ``build/handoff``, one folder per
level. Logs and the nominal extraction go to ``build/handoff/work``. Neither level has signed off (see the open
items in ``signoff/pending``), and figures that rest on the SRAMs' data sheet alone are estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the partitions' GDS merged into the top's
   * - ``LEVEL.lef``
     - abstract; the partition's leaves TopMetal1 open between its supply pins for the top's straps
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - timing model of each corner, each written in a session of its own so that the fast model keeps the
       fast clock-to-output
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the DEF at nominal RC, with 12% more capacitance at the slow corner and 12% less at the
       fast corner, as the sign-off extracts them
   * - ``LEVEL.v``
     - scan-inserted netlist
   * - ``LEVEL.chains.json``
     - scan chain definitions
   * - ``LEVEL.MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist``, standing alone
   * - ``ir_func/``, ``ir_shift/``
     - static IR drop of each rail and the table of supply taps (``make handoff-ir``, after the sign-off runs)

The SDC files need nothing but the netlist and the timing views. Our constraints count each port budget from
the clock's mean arrival at the registers, which a helper of the sign-off installation finds on the built tree.
The hand-off copy is resolved on the routed layout by ``scripts/handoff_sdc.tcl``, which keeps the comments and
order of the constraints and writes every delay as a number against a named register clock pin, the one
nearest the clock's mean arrival at the slow corner. For example, the top's functional SDC gives the job inputs
``set_input_delay -clock clk -reference_pin [get_pins {u_swap.bist_a_rdata[20]$_DFF_P_/CLK}] -max 3.2``. The
sign-off picks that pin again at the fast corner, so port paths there can differ from its figures by a few ps.

The chain definitions list, for each chain, its ``scan_in`` and ``scan_out`` ports, its length in flops and its
segments in shift order. Each segment gives its clock in shift mode, the edge it shifts on and its cells, so a
lockup latch is a segment of its own, transparent while its clock is low. The ``clocks`` entry gives each clock's
port and edges. Chain 0 of the top, for example, has 216 flops on ``scan_clk_top``, the latch
``g_lockup[0].u_lockup.u_cell``, and 792 flops of ``u_part0`` on ``scan_clk_p0``, 1,008 in all. Shift needs
``scan_mode`` and ``scan_en`` high.

The tap table gives each tap's current and the worst drop among the cells nearest to it. The drop at the tap
itself is zero, since the analysis takes each tap as an ideal source. The partition has no taps, because it is
fed over every supply pin of its abstract.

.. list-table:: Top, functional mode, run R06
   :header-rows: 1

   * - rail
     - tap currents
     - worst drop near a tap
   * - VDD
     - 30.3 to 41.2 mA (214.7 mA in all)
     - 6.08 to 6.76 mV (0.51 to 0.56%)
   * - VSS
     - 33.2 to 40.0 mA
     - 6.99 to 7.30 mV (0.58 to 0.61%)

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the views as an integrator would, and ``make signoff`` runs it. For each mode at the
slow and fast corners, a fresh session reads the level's hand-off netlist, Liberty and SPEF and the mode's
hand-off SDC, with nothing of the sign-off installation. It fails on a constraint that matches nothing, on
anything that ``check_setup`` reports, and on worst slack away from the level's own sign-off run. Every figure
must agree within 10 ps, except setup at the fast corner, which gets 0.1 ns because the sign-off refers its port
budgets to other registers there and no limit comes near it. The abstract, the three Liberty models and the
netlist must agree on every pin and direction. ``make check-handoff-bad`` shows each check failing on a bad input.

.. list-table:: Hand-off checks on the R06 layout: largest difference from the R06 sign-off runs, in ns
   :header-rows: 1

   * - level
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - pins
   * - ``lzs_part``
     - 0.001
     - 0.000
     - 0.056
     - 0.000
     - 640 agree
   * - ``lzs_top``
     - 0.372 (fails)
     - 0.076 (fails)
     - 0.007
     - 0.014 (fails)
     - 686 agree
   * - ``lzs_top`` on the partition views
     - 0.002
     - 0.000
     - 0.006
     - 0.006
     - 686 agree

The top is timed with the partition's hand-off model, which comes from the same extraction as the sign-off's. The
partition views that the top was built and signed off on come from the router's own extraction, whose
output arcs are shorter by up to 0.35 ns. So the top's hand-off figures fall short of its sign-off by 0.118 ns of
setup in ``func`` and ``mbist``, 0.372 ns in ``shift`` (through the partitions' scan outputs), 0.076 ns of hold
at the slow corner in ``capture`` and 12 to 14 ps of hold at the fast corner. With the partition views in place
of the hand-off model (``HANDOFF_PART_MODEL=build/lzs_part/views``) the top's figures agree within 6 ps. One input
of the top, ``axi_rlast``, drives nothing and is noted as an unconstrained endpoint.

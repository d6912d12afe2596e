LZS compression subsystem: interface
=====================================

This document gives what is seen at the pins of ``lzs_top`` and ``lzs_part`` and in the control ring's registers,
fully enough to verify the design from. The design behind it is described in the specification, and what the chip
must provide is in the integration notes.

Every port is registered inside its level next to its pin: an input goes into a register before any logic, and
an output comes from a register. Valid/ready interfaces transfer in a cycle whose rising edge sees valid and ready
both high. A sender holds its payload stable while valid is high and ready low. All core-domain ports are
synchronous to ``clk`` and all ring ports to ``ring_clk``. Byte ``k`` of any 64-bit or 128-bit bus is in bits
``[8k+7:8k]`` and comes first in stream or address order.

Top ports
---------

.. list-table:: ``lzs_top``: clocks, resets and job input
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 8.0 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assert, released through a synchronizer
   * - ``ring_clk``
     - in
     - 1
     - control ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assert, released through a synchronizer
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - from a flop: high while the input skid is empty, the subsystem is enabled and the tunnel-state sweep is over
   * - ``in_data``
     - in
     - 64
     - up to 8 job bytes; the last beat of a job holds ``((in_len - 1) mod 8) + 1`` bytes in its low bytes and the
       rest are ignored
   * - ``in_tunnel``
     - in
     - 9
     - tunnel, on every beat
   * - ``in_seq``
     - in
     - 16
     - the job's sequence number, on every beat
   * - ``in_len``
     - in
     - 14
     - the job's total length in bytes, 1 to 16,383, on every beat; 0 is rejected

.. list-table:: ``lzs_top``: output
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``out_valid``
     - out
     - 1
     - a word is offered
   * - ``out_ready``
     - in
     - 1
     - the cipher engines take the word
   * - ``out_data``
     - out
     - 64
     - compressed stream bytes ``8w`` to ``8w+7`` of the job; unused bytes of the last word are 0; 0 in a record
   * - ``out_tunnel``
     - out
     - 9
     - the job's tunnel
   * - ``out_seq``
     - out
     - 16
     - the job's sequence number
   * - ``out_bytes``
     - out
     - 16
     - the job's compressed bytes up to and including this word (8, 16, .., total); 0 in a record
   * - ``out_last``
     - out
     - 1
     - last word of the job (a record is one word with ``out_last`` high)
   * - ``out_status``
     - out
     - 2
     - 0 done, 1 done with history reset, 2 rejected for its sequence number, 3 rejected by an input rule; the
       same on every word of a job

.. list-table:: ``lzs_top``: AXI4 master to chip memory (single ID, no ID ports)
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``axi_araddr``
     - out
     - 32
     - ``{base[31:20], tunnel, block, 4'b0}``, inside the tunnel's 2 KB block
   * - ``axi_arlen``
     - out
     - 8
     - beats minus 1, at most 127
   * - ``axi_arsize``, ``axi_arburst``
     - out
     - 3, 2
     - always 3'd4 (16 bytes) and INCR
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake; one or two bursts per load
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 128, 2, 1
     - read data; any ``axi_rresp`` other than 0 (OKAY) fails the load
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake; ``axi_rready`` is low in the cycle after each accepted beat (one beat per two cycles)
   * - ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 32, 8, 3, 2
     - write address, as for reads, with the outgoing tunnel and the base latched at its swap request
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake; one or two bursts per write-back
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 128, 16, 1
     - write data, strobes all ones, last beat of each burst; ``axi_wvalid`` may rise before the address is taken
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - in, in, out
     - 2, 1, 1
     - write response; ``axi_bready`` is high while a write burst is outstanding; any response other than OKAY
       fails the write-back

At most two read bursts and four write bursts are outstanding. No burst crosses 4 KB. The top never issues a read
of a tunnel's block between the address of a write-back of that block and its last response.

.. list-table:: ``lzs_top``: control ring and test
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring input to the top's node; the marker is high on the first byte of a frame
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring output after partition 3, registered at the pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - chain ``c`` from ``scan_in[c]`` to ``scan_out[c]``
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: scan clocks through the clock muxes, reset synchronizers bypassed
   * - ``scan_clk_top``
     - in
     - 1
     - scan clock of the top's flops, rising at 0 ns in shift
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - in
     - 1 each
     - scan clock of partition 0 to 3, rising at 4, 8, 12 and 16 ns in shift

Partition ports
---------------

Vectors are per engine, engine ``e`` in slice ``e``, with ``E = ENGINES_PER_PART`` (2). Engine ``e`` of partition
``k`` is engine ``2k + e`` of the subsystem. The top drives ``clk`` and ``ring_clk`` of partition ``k`` with
``scan_clk_pk`` in test, and ``rst_n`` and ``ring_rst_n`` come from the top's pins; the partition has its own
synchronizers.

.. list-table:: ``lzs_part``: job lanes (top to partition, credit flow control)
   :header-rows: 1
   :widths: 20 6 10 64

   * - port
     - dir
     - width
     - meaning
   * - ``job_valid``
     - in
     - E
     - a beat for engine ``e``; the top sends one only with a credit (8 per engine after reset)
   * - ``job_data``
     - in
     - 64E
     - job bytes
   * - ``job_count``
     - in
     - 4E
     - valid bytes in the beat, 1 to 8; 0 only in a zero-length record
   * - ``job_first``, ``job_last``
     - in
     - E, E
     - first and last beat of a job (both high on a one-beat job and on a record)
   * - ``job_tunnel``, ``job_seq``, ``job_status``
     - in
     - 9E, 16E, 2E
     - sampled with ``job_first``; status 1 on the first job after an emptied history, 2 or 3 only on a record
   * - ``job_credit``
     - out
     - E
     - one pulse for every beat that leaves the engine's 8-beat input buffer

.. list-table:: ``lzs_part``: token words (partition to top, credit flow control)
   :header-rows: 1
   :widths: 20 6 10 64

   * - port
     - dir
     - width
     - meaning
   * - ``tok_valid``
     - out
     - E
     - a word from engine ``e``; sent only with a credit (2 per engine after reset)
   * - ``tok_data``, ``tok_last``, ``tok_bytes``
     - out
     - 64E, E, 16E
     - as ``out_data``, ``out_last``, ``out_bytes``
   * - ``tok_tunnel``, ``tok_seq``, ``tok_status``
     - out
     - 9E, 16E, 2E
     - as ``out_tunnel``, ``out_seq``, ``out_status``
   * - ``tok_credit``
     - in
     - E
     - one pulse for every word the top's per-engine buffer frees

.. list-table:: ``lzs_part``: history swap (one swap at a time per partition)
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``swap_engine``
     - in
     - 1
     - engine in the partition for all other swap ports
   * - ``swap_start``
     - in
     - 1
     - pulse: a load begins; the engine advances its generation, or sweeps its heads when it is 31
   * - ``swap_position``, ``swap_length``
     - in
     - 11, 12
     - with ``swap_start``: the incoming tunnel's ``P`` and ``L`` (0 to 2,048)
   * - ``swap_write``, ``swap_write_address``, ``swap_write_data``
     - in
     - 1, 8, 64
     - one history word through port A, with the heads rebuild of positions ``8w`` and ``8w+4``
   * - ``swap_read``, ``swap_read_address``
     - in
     - 1, 8
     - one history word of the outgoing tunnel through port B
   * - ``swap_read_valid``, ``swap_read_data``
     - out
     - 1, 64
     - the word, exactly 4 cycles after its ``swap_read``
   * - ``swap_done``, ``swap_error``
     - in
     - 1, 1
     - pulse: the load ended and the engine may take bytes; with ``swap_error`` the read failed, so the engine sets
       ``L := 0`` and advances its generation once more

.. list-table:: ``lzs_part``: MBIST, ring and test
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``mbist_start``
     - in
     - 1
     - pulse from the top, the same cycle for every level
   * - ``mbist_done``
     - out
     - 1
     - level: BIST and the following heads sweep finished; cleared by ``mbist_start``
   * - ``mbist_fail``
     - out
     - 6
     - sticky per SRAM: 0 engine 0 history even, 1 odd, 2 heads, 3 engine 1 history even, 4 odd, 5 heads
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - in, out
     - 8, 1
     - the partition's ring node
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the partition's 8 segments (tied low in RTL, stitched after placement)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top

Control ring
------------

The ring carries one byte and a frame marker per ``ring_clk`` cycle. Every node registers the ring at its input
and at its output, so a frame takes two ring cycles per node, and a read returns at ``ring_out`` 11 ring cycles
after its header entered ``ring_in`` (five nodes and the top's output register). A frame is four consecutive bytes
with the marker high on the first byte only. Frames may follow each other without a gap, and a marker in the middle
of a frame starts a new one.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 40 45

   * - byte
     - master sends
     - on the way
   * - 0, header
     - ``[3:0]`` hop count, ``[4]`` 1 write or 0 read, ``[7:5]`` 0
     - every node decrements ``[3:0]`` by one, modulo 16
   * - 1, address
     - register address
     - unchanged
   * - 2, data
     - write data, or 0 for a read
     - the target puts the read data here
   * - 3, status
     - 0
     - the target sets ``[0]`` acknowledge, ``[1]`` error, ``[2]`` retry

The node that receives hop count 0 is the target: the top is hop 0, partitions 0 to 3 are hops 1 to 4. The count
wraps to 15 after the target, so no later node serves the frame again, and a frame that returns with acknowledge 0
reached no node (hops 5 to 15). Error means no such register (a read then returns 0) or a write to a read-only
register (ignored). Retry comes only on reads of the top's copies of core values (CONTROL, BASE_LOW, BASE_HIGH,
STATUS, MBIST_FAIL0 to 3) in about the first 10 ring cycles after a ring reset, and the master reads again.

For example, writing 1 to the top's CONTROL is sent as 0x10 (marker high), 0x01, 0x01, 0x00 and returns as 0x1B,
0x01, 0x01, 0x01. Reading partition 2's SCRATCH is sent as 0x03, 0x1F, 0x00, 0x00 and returns as 0x0E, 0x1F,
the value, 0x01.

Configuration lives in core-domain registers. Each node runs one request and acknowledge exchange with its core
over and over, about 7 ring cycles each. The request carries the bytes written since the last exchange (bytes not
written are never sent) and an MBIST start request, and the result carries the core's configuration, status and
MBIST flags. So a ring read of CONTROL or BASE shows the written value at once, and the core's value within about
two exchanges, and snapshots are at most about 15 ring cycles old. Counters take 4-bit Gray counts of core events
through synchronizers and add them to 16-bit saturating counts, so up to 5 events per ring cycle are counted.

.. list-table:: Top registers (hop 0)
   :header-rows: 1
   :widths: 10 16 10 9 14 41

   * - address
     - name
     - access
     - reset
     - domain
     - meaning
   * - 0x00
     - ID
     - R
     - 0x54
     - constant
     - node kind ("T")
   * - 0x01
     - CONTROL
     - RW
     - 0x00
     - core
     - ``[0]`` enable; the core also holds its enable low while MBIST runs
   * - 0x02
     - BASE_LOW
     - RW
     - 0x00
     - core
     - history base address bits ``[27:20]``
   * - 0x03
     - BASE_HIGH
     - RW
     - 0x00
     - core
     - ``[3:0]`` history base address bits ``[31:28]``
   * - 0x04
     - STATUS
     - R, W1C ``[4]``
     - 0x00
     - core snapshot, ``[4]`` ring
     - ``[0]`` idle, ``[1]`` enabled, ``[2]`` MBIST running, ``[3]`` MBIST done in all five levels, ``[4]`` MBIST
       start refused (sticky; cleared by writing 1, by an accepted start or by a ring reset), ``[5]`` any MBIST
       fail
   * - 0x05
     - MBIST_START
     - W
     - 0x00
     - ring to core
     - writing ``[0]`` = 1 requests a start; accepted only if the enable (after any CONTROL write in the same
       exchange) is 0, idle is 1 and no MBIST runs, else refused, which sets STATUS ``[4]``; reads 0
   * - 0x08
     - MBIST_FAIL0
     - R
     - 0x00
     - core snapshot
     - fail flags ``[7:0]``: ``[0]`` tunnel state, ``[1]`` descriptors, ``[2]`` staging even, ``[3]`` staging odd,
       ``[7:4]`` partition 0 SRAMs 0 to 3
   * - 0x09
     - MBIST_FAIL1
     - R
     - 0x00
     - core snapshot
     - fail flags ``[15:8]``: partition 0 SRAMs 4 and 5, partition 1 SRAMs 0 to 5
   * - 0x0A
     - MBIST_FAIL2
     - R
     - 0x00
     - core snapshot
     - fail flags ``[23:16]``: partition 2 SRAMs 0 to 5, partition 3 SRAMs 0 and 1
   * - 0x0B
     - MBIST_FAIL3
     - R
     - 0x00
     - core snapshot
     - ``[3:0]`` fail flags ``[27:24]``: partition 3 SRAMs 2 to 5
   * - 0x10, 0x11
     - SEQUENCE_ERRORS
     - R, W clears
     - 0
     - ring
     - sequence errors, 16 bits saturating; reading 0x10 returns the high byte and holds the low byte for the next
       read of 0x11
   * - 0x12, 0x13
     - RULE_REJECTS
     - R, W clears
     - 0
     - ring
     - input-rule rejects, same scheme
   * - 0x14, 0x15
     - AXI_ERRORS
     - R, W clears
     - 0
     - ring
     - failed loads and failed write-backs (one per transfer, not per beat), same scheme
   * - 0x1F
     - SCRATCH
     - RW
     - 0x00
     - ring
     - no function

.. list-table:: Partition registers (hops 1 to 4)
   :header-rows: 1
   :widths: 10 16 10 9 14 41

   * - address
     - name
     - access
     - reset
     - domain
     - meaning
   * - 0x00
     - ID
     - R
     - 0x50
     - constant
     - node kind ("P")
   * - 0x04
     - STATUS
     - R
     - 0x00
     - core snapshot
     - ``[0]`` engine 0 busy, ``[1]`` engine 1 busy, ``[2]`` MBIST running, ``[3]`` MBIST done, ``[4]`` any MBIST
       fail
   * - 0x08
     - MBIST_FAIL
     - R
     - 0x00
     - core snapshot
     - ``[5:0]`` fail flags of the partition's SRAMs, numbered as ``mbist_fail``
   * - 0x10, 0x11
     - JOBS0
     - R, W clears
     - 0
     - ring
     - jobs finished by engine 0, 16 bits saturating, same scheme as the top's counters
   * - 0x12, 0x13
     - JOBS1
     - R, W clears
     - 0
     - ring
     - jobs finished by engine 1
   * - 0x1F
     - SCRATCH
     - RW
     - 0x00
     - ring
     - no function

Resets
------

Each domain can be reset alone, at any time. No port accepts or offers a transfer while the logic behind it is in
reset: the core domain's ports are quiet from the assertion of ``rst_n`` until the subsystem is enabled again, and
the ring's from the assertion of ``ring_rst_n`` until its synchronizer releases.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every core register clears: configuration to disabled with base 0, the open-jobs table, resident table,
       descriptors, park, swap unit, staging, output merger and every engine; the MBIST run stops with done low.
       Every tunnel becomes empty and unsynchronized, and jobs open or in flight are lost without output. The
       heads sweep takes 256 cycles and the tunnel-state sweep 512. From the assertion until the ring writes
       CONTROL again, ``in_ready``, ``axi_rready`` and ``axi_bready`` are low, and so are ``out_valid``,
       ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``. The AXI slave must be reset with it. At the partition,
       ``job_credit``, ``tok_valid``, ``swap_read_valid`` and ``mbist_done`` are low. The ring keeps serving
       frames, and its counters keep their values; events in about the last 25 core cycles before the reset may be
       lost, none are added. A ring write pending in the exchange when the reset ends is applied after it.
   * - ``ring_rst_n`` alone
     - The ring nodes, exchanges, counters, SCRATCH and the refused bit clear, and a frame in flight is lost.
       ``ring_out_frame`` is low while it lasts. Configuration, core outputs and traffic do not change. Reads of
       the core copies answer retry for about 10 ring cycles after the release, and events during the reset and 8
       ring cycles after it are not counted.
   * - both
     - as both rows together

A transfer may be offered in the first cycle after a reset ends. The ring serves every frame whose header arrives
after its synchronizer has released; a frame sent in the first ring cycle after ``ring_rst_n`` rises may be lost
(no acknowledge), but is never answered wrongly. A core port accepts a beat in the first cycle in which
``in_ready`` is high again, after the sweep and the ring's enable write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - resource
     - meeting
     - outcome
   * - tunnel
     - a beat of a tunnel with an open job and another sequence number
     - a second open job: rejected with status 3, its record follows the open job
   * - tunnel
     - a new job of a tunnel with any job parked, or whose engine is loading or reserved
     - parked behind the earlier job, never on the fast path
   * - tunnel
     - a rejected job (status 2 or 3) behind earlier jobs of its tunnel
     - down the lane if the tunnel is resident with nothing parked and its engine neither loading nor reserved;
       parked behind its jobs if any is parked; otherwise a direct record, which the merger sends ahead of every
       engine word
   * - tunnel
     - a first beat of a resident tunnel in the cycle the sequencer would take its idle engine
     - the engine is excluded from the choice in that cycle; the beat goes down the lane
   * - tunnel
     - a load of a tunnel with a write-back pending or a write-back error queued
     - not started; the job waits
   * - tunnel
     - ``wb_done`` and the next load of the tunnel
     - the write-back flag falls the cycle after ``wb_done``; a failed write-back's ``L := 0`` is written to the
       tunnel state before any other sequencer operation
   * - tunnel
     - a failed load and the job it was for
     - the job runs on an empty history and carries status 1
   * - tunnel
     - a sequence error found for a parked job
     - its parked beats are discarded, its later beats dropped, one record in its place
   * - engine
     - two tunnels wanting one engine
     - the oldest waiting job is served first; the least recently used idle engine is taken
   * - swap unit
     - two swap requests
     - one at a time; a new request can be accepted in the cycle of ``load_done``, and needs a free staging slot
       when its outgoing history is not empty
   * - history word
     - port A writes word ``w`` while port B would read it for a candidate
     - the bytes come from the recent-byte register; port B never reads the word port A writes
   * - history word
     - read-out of the outgoing word ``w`` and load of the incoming word ``w``
     - the read leaves at least two cycles before the write
   * - history word
     - a history write and a match-extension prefetch on port A
     - the write takes port A; prefetches use cycles without a write
   * - head
     - position ``j`` reads the head that position ``j-1`` wrote in the previous cycle
     - the write is forwarded, so the read sees it
   * - head
     - both rebuild positions of a word hash to one head
     - only ``8w+4`` is written
   * - staging slot
     - read-out into one slot and write-back from the other
     - port A writes the read-out's slot, port B reads the write-back's slot; never one slot; a slot is written
       back only after its read-out ended
   * - descriptor RAM
     - a parked beat's write and a drain read
     - the write wins; a drain uses a cycle without a write
   * - tunnel-state RAM
     - sweep, write-back error, sequence check of a parked job, swap
     - one operation at a time, in this order of priority: sweep, queued write-back errors, the oldest check,
       the oldest service
   * - resident row
     - fast-path check and sequencer on one row
     - never in one cycle: a tunnel with a descriptor takes no fast path, and the fast path's engine is excluded
   * - output
     - words of several engines and a direct record
     - the record first, then the engines in round robin; a job's words stay in order, tunnels of different
       engines interleave freely
   * - configuration
     - ``history_base`` written while swaps run
     - latched per swap request: transfers in flight keep their base, the next request takes the new one
   * - configuration
     - enable cleared while traffic runs
     - ``in_ready`` falls; a started swap and its write-backs finish; jobs already accepted complete
   * - configuration
     - two ring writes to one register between exchanges
     - the last value written reaches the core
   * - configuration
     - CONTROL and MBIST_START written in one exchange
     - the start is judged against the enable after the CONTROL write
   * - ring and core
     - an MBIST start while enabled, busy or already running
     - refused, STATUS ``[4]`` set, nothing else changes
   * - ring and core
     - a core reset while MBIST runs
     - MBIST stops, done stays low, the core initializes as after any reset
   * - ring and core
     - a ring read of a snapshot while the core changes it
     - order free: the old or the new value
   * - ring and core
     - a counter clear and an event in one ring cycle
     - order free: the event may be counted or not

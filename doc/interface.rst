LZS compression subsystem: interface
====================================

The chip sees the subsystem at the pins of ``lzs_top``. Jobs come in from the classifier on ``in_*``, 8 bytes a
beat, and compressed words leave for the cipher engines on ``out_*``. Histories move between the engines and
chip memory over a 128-bit AXI4 master on ``axi_*``. An 8-bit control ring on its own clock reaches the
configuration, status, error counters and memory BIST, and 32 scan chains run through both levels. Inside, the
top holds four copies of the partition ``lzs_part``. Each partition has two engines and talks to the top over
per-engine job lanes and token lanes, one swap port, MBIST ports, the ring and scan.

Everything below is written for ``ENGINES_PER_PART`` = 2, so there are eight engines. Engine ``n = 2k + e`` is
engine ``e`` of partition ``k`` (instance ``u_partk``). A 64-bit beat or word carries byte ``k`` in bits
``[8k+7:8k]``, and byte 0 comes first in stream order. A 128-bit AXI beat carries the byte at address ``A + k``
in bits ``[8k+7:8k]``. Cycles are ``clk`` cycles unless ring cycles are named. A transfer on a valid and ready
pair happens at a rising clock edge at which both are high.

Top ports
---------

Every port is registered inside the top next to its pin, and every output comes from a flip-flop. The reset
column gives an output's value while its clock domain is in reset. Inputs are ignored in reset.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 8.0 ns. The job input, the output and AXI are synchronous to it.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. It asserts at once and is released through a two-flop synchronizer in each
       level.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 40 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low, released like ``rst_n``.

.. list-table:: Job input and output (``clk``)
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``in_valid``
     - in
     - 1
     -
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - 0
     - The top takes the offered beat at the next edge. Driven from a flip-flop.
   * - ``in_data``
     - in
     - 64
     -
     - Eight bytes of the job, byte ``k`` in ``[8k+7:8k]``.
   * - ``in_tunnel``
     - in
     - 9
     -
     - Tunnel of the job, 0 to 511.
   * - ``in_seq``
     - in
     - 16
     -
     - Sequence number of the job.
   * - ``in_len``
     - in
     - 14
     -
     - Length of the whole job in bytes, 1 to 16,383.
   * - ``out_valid``
     - out
     - 1
     - 0
     - A word is offered. It stays offered, unchanged, until ``out_ready`` takes it.
   * - ``out_ready``
     - in
     - 1
     -
     - The receiver takes the offered word.
   * - ``out_data``
     - out
     - 64
     - 0
     - Compressed stream bytes ``8w`` to ``8w+7`` of the job, unused bytes of the last word 0.
   * - ``out_tunnel``
     - out
     - 9
     - 0
     - Tunnel of the job.
   * - ``out_seq``
     - out
     - 16
     - 0
     - Sequence number of the job.
   * - ``out_bytes``
     - out
     - 16
     - 0
     - Compressed bytes of the job sent so far, this word included.
   * - ``out_last``
     - out
     - 1
     - 0
     - Last word of the job.
   * - ``out_status``
     - out
     - 2
     - 0
     - Job status, the same on every word of a job (section Output).

.. list-table:: AXI4 master (``clk``)
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``axi_araddr``
     - out
     - 32
     - 0
     - Read address, a 16-byte block of one tunnel's history.
   * - ``axi_arlen``
     - out
     - 8
     - 0
     - Beats in the burst less one, 0 to 127.
   * - ``axi_arsize``
     - out
     - 3
     - 4
     - Always 4 (16 bytes a beat).
   * - ``axi_arburst``
     - out
     - 2
     - 1
     - Always INCR.
   * - ``axi_arvalid``
     - out
     - 1
     - 0
     - Read address valid.
   * - ``axi_arready``
     - in
     - 1
     -
     - Read address ready.
   * - ``axi_rdata``
     - in
     - 128
     -
     - Read data.
   * - ``axi_rresp``
     - in
     - 2
     -
     - Read response. Anything but OKAY (0) is an error.
   * - ``axi_rlast``
     - in
     - 1
     -
     - Last read beat. The top counts beats itself and only checks this in simulation.
   * - ``axi_rvalid``
     - in
     - 1
     -
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - 0
     - Read data ready.
   * - ``axi_awaddr``
     - out
     - 32
     - 0
     - Write address.
   * - ``axi_awlen``
     - out
     - 8
     - 0
     - Beats in the burst less one, 0 to 127.
   * - ``axi_awsize``
     - out
     - 3
     - 4
     - Always 4.
   * - ``axi_awburst``
     - out
     - 2
     - 1
     - Always INCR.
   * - ``axi_awvalid``
     - out
     - 1
     - 0
     - Write address valid.
   * - ``axi_awready``
     - in
     - 1
     -
     - Write address ready.
   * - ``axi_wdata``
     - out
     - 128
     - 0
     - Write data.
   * - ``axi_wstrb``
     - out
     - 16
     - all ones
     - Always all ones.
   * - ``axi_wlast``
     - out
     - 1
     - 0
     - Last beat of a write burst.
   * - ``axi_wvalid``
     - out
     - 1
     - 0
     - Write data valid.
   * - ``axi_wready``
     - in
     - 1
     -
     - Write data ready.
   * - ``axi_bresp``
     - in
     - 2
     -
     - Write response. Anything but OKAY (0) is an error.
   * - ``axi_bvalid``
     - in
     - 1
     -
     - Write response valid.
   * - ``axi_bready``
     - out
     - 1
     - 0
     - Write response ready.

.. list-table:: Ring and scan
   :header-rows: 1
   :widths: 18 6 6 14 8 48

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     -
     - Ring byte from the ring master.
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     -
     - Frame marker, high on the first byte of a frame.
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 0
     - Ring byte back to the master.
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - 0
     - Frame marker, delayed like the data.
   * - ``scan_in``
     - in
     - 32
     - ``scan_clk_top``
     -
     - Input of chain ``c`` in bit ``c``.
   * - ``scan_out``
     - out
     - 32
     - ``scan_clk_pk``
     - 0 in RTL
     - Output of chain ``c`` in bit ``c``, from partition ``k = c / 8``. The RTL drives 0 until the chains are
       stitched after the floorplan.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk_top``
     -
     - Shift enable, also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - Test mode. Every flop takes its scan clock, and the resets come straight from the pins.
   * - ``scan_clk_top``
     - in
     - 1
     -
     -
     - Test clock of the top's core and ring flops, 40 ns.
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - in
     - 1 each
     -
     -
     - Test clock of partition ``k``, on both of its clock pins, 40 ns.

Job input
---------

A job is one packet of one tunnel. Its beats arrive on ``in_*`` and may be interleaved with the beats of other
jobs. Every beat carries the job's tunnel, sequence number and length. Tunnel and sequence number identify the
job, so they must be the same on every beat of it, and the top takes the length from the first beat. A job of
``len`` bytes has ``ceil(len / 8)`` beats, and its last beat holds ``((len - 1) mod 8) + 1`` bytes in its low bytes.
The other bytes of the last beat are ignored. There is no last-beat flag, because the top counts the bytes of
every open job. For example, a job of 20 bytes is three beats of 8, 8 and 4 bytes, and the top closes it with the
third.

``in_ready`` comes from a flip-flop. The source need not hold a beat that has not moved, and it may change it.
A beat that the top cannot pass on at once waits in a one-beat skid, and ``in_ready`` is low while the skid is
full. The top stops taking beats only in these cases:

* the beat's engine has no lane credit, because its input buffer is full,
* a job that must wait for an engine finds none of the 8 job descriptors free,
* the job's 32-beat region of the park is full,
* the beat would be parked while a waiting job drains into an engine that has two beats or fewer queued
  (lane credits at least ``IN_BUFFER_BEATS - 2``), so that the drain takes the park RAM's one port,
* the subsystem is disabled (CONTROL[0] is 0 or MBIST runs),
* the tunnel-state sweep runs, after a core reset or MBIST.

The source keeps two rules. It never interleaves two jobs of one tunnel and sends a tunnel's jobs in sequence
order, and it keeps at most eight jobs open (first beat sent, last beat not yet sent). The top enforces both and
checks every job's sequence number. The first beat of a job decides:

.. list-table:: Job admission, in order of precedence
   :header-rows: 1
   :widths: 50 15 35

   * - first beat
     - status
     - sequence state
   * - ``in_len`` is 0
     - 3, rejected
     - unchanged
   * - its tunnel has an open job with another sequence number
     - 3, rejected
     - unchanged
   * - eight jobs are open already
     - 3, rejected
     - unchanged
   * - its tunnel is unsynchronized (after a core reset or MBIST)
     - 0 or 1, accepted
     - next number ``in_seq + 1``, synchronized
   * - ``in_seq`` equals the tunnel's next number
     - 0 or 1, accepted
     - next number ``in_seq + 1``
   * - ``in_seq`` differs from the tunnel's next number
     - 2, rejected
     - next number ``in_seq + 1``

A beat whose tunnel and sequence number match an open job continues that job. Sequence numbers count modulo
2^16. The beats of a rejected job are consumed and dropped, and the job gives one record (section Output).
A job rejected for its sequence number still counts as open for the eight-job limit until its last beat has
arrived, while a job rejected by a rule does not. Every reject counts on the ring.

A source that breaks the rules can exceed what the top tracks. At most four rule-rejected multi-beat jobs are
tracked at once, and the later beats of a further one are each read as the first beat of a new job. A record of a
rule-rejected job that cannot go down its tunnel's lane waits in one of four record descriptors, and with all four
taken a further record is counted on the ring but not sent. Neither happens while the source keeps the rules.

Output
------

Each engine packs its job's tokens into 64-bit words, and the output merger sends them on ``out_*``, one word a
cycle while ``out_ready`` is high. Once ``out_valid`` is high, the word and ``out_valid`` hold until the word is
taken. The words of one tunnel leave in job order, and within a job in stream order. Words of different tunnels
interleave. The merger serves the eight engines round robin, and a record that goes straight to the merger is sent
ahead of every engine word.

``out_bytes`` counts the job's compressed bytes up to and including the word, so it reads 8, 16 and so on, and
on the last word (``out_last`` high) it gives the job's size, of which the last word holds
``((out_bytes - 1) mod 8) + 1`` valid bytes. The compressed stream is LZS as the specification defines it, ending
with the end marker and zero bits to the byte boundary.

A rejected job gives exactly one word, its record: ``out_last`` 1, ``out_bytes`` 0, ``out_data`` 0, and the job's
tunnel, sequence number and status. A record leaves after every earlier job of its tunnel and before every later
one.

.. list-table:: ``out_status``
   :header-rows: 1
   :widths: 10 90

   * - value
     - meaning
   * - 0
     - Done.
   * - 1
     - Done, and the tunnel's history was emptied by a failed AXI transfer before this job. The receiver must
       empty its own history of the tunnel before it decodes the job. After a failed load it goes on the job
       the load was for, and after a failed write-back on the tunnel's next accepted job. Records never carry
       it.
   * - 2
     - Rejected, sequence error.
   * - 3
     - Rejected, input rule (length 0, a second open job of a tunnel, or more than eight open jobs).

A core reset empties every history without giving status 1.
Disabling the subsystem does not stop the output. Words already in the engines and the merger keep leaving.

AXI4 master
-----------

The top is an AXI4 master with one ID, so it has no ID signals, and it uses only the signals listed above. Tunnel
``T``'s history lives at ``{base[11:0], T[8:0], 11'b0}`` plus its byte position, where ``base`` is the history base
(BASE_HIGH and BASE_LOW). The 2 KB block of a tunnel never crosses a 4 KB boundary, so no burst does. Only whole
16-byte blocks that cover the tunnel's valid history move. For next position ``P`` and valid length ``L`` the first
block is ``((P - L) mod 2048) / 16`` and the count is ``min(128, ceil((((P - L) mod 16) + L) / 16))``. Blocks
go upward and wrap from block 127 to block 0, so a range that wraps takes two bursts. Each block moves once, so
with ``L`` = 2,048 and ``P`` not a multiple of 16 the block holding ``P`` comes first. An empty history moves
nothing. For example, ``P`` = 8 and ``L`` = 2,047 give first block 0 and 128 blocks in one burst, and ``P`` = 40
and ``L`` = 100 give first block 124 and 7 blocks, 4 in a first burst and 3 after the wrap.

.. list-table:: Use of the channels
   :header-rows: 1
   :widths: 12 88

   * - channel
     - use
   * - AR
     - One or two bursts per load of tunnel ``B``. The first has address ``{base, B, first block, 4'b0}``, and
       the second, for the part after the wrap, ``{base, B, 11'b0}``. ``ARLEN`` is the burst's blocks less one.
       ``ARVALID`` and the address hold until ``ARREADY``.
   * - R
     - ``RREADY`` is high only while beats are due, and low in the cycle after every accepted beat, so the top
       takes at most one beat every two cycles. ``RREADY`` may rise while ``ARVALID`` waits for ``ARREADY``.
       Every beat of both bursts is taken, after an error too.
   * - AW
     - One or two bursts per write-back, with the outgoing tunnel and the addresses and lengths formed as for
       AR. ``AWVALID`` and the address hold until ``AWREADY``.
   * - W
     - ``WSTRB`` all ones, ``WLAST`` on the last beat of each burst. The top produces one beat every two cycles
       and buffers up to three, which leave back to back after ``WREADY`` was low. ``WVALID`` may rise before
       the slave has taken the burst's address.
   * - B
     - ``BREADY`` is high while any write burst is outstanding, from the cycle after its address was queued,
       which may be before ``AWVALID`` is taken.

One swap runs at a time. At most two read bursts (one load) and four write bursts (two staged histories, two
bursts each) are outstanding. Reads and write-backs run at the same time on their own channels. The top never
reads a tunnel's block between the address of its write-back and the last write response of it, so chip memory
needs no order between its read and write channels. The swap budget assumes that chip memory gives the first read
beat within 32 cycles of the address handshake and one beat a cycle after that. A slower memory makes swaps
slower but never wrong.

A response other than OKAY (SLVERR, DECERR, and EXOKAY too) on any beat of a load ends the load with an error.
The engine then holds an empty history for the tunnel, and the job the load was for carries status 1. A response
other than OKAY on either burst of a write-back empties the tunnel's history in the tunnel state after the last
response of the write-back, before the tunnel can be loaded again, and its next accepted job carries status 1.
AXI_ERRORS counts one per failed load and one per failed write-back, whatever the number of failed beats.

The history base is taken by each swap when the swap is accepted, and the same base serves its read and the
write-back of the tunnel it evicts. A change of the base therefore moves no transfer in flight. It does move where
later loads look, so the base may be changed only while every tunnel is empty, that is after a core reset or
MBIST and before the subsystem is first enabled. A base changed later makes the top load histories from the new
window as if they were valid, and the output then refers to bytes the receiver never had.

Partition ports
---------------

A partition is seen only by the top. Vectors hold engine ``e`` in slice ``e`` (for example ``job_data[64e+63:64e]``
and ``job_count[4e+3:4e]``). Every input except the clocks, resets, ring and scan is taken into a register at the
pin, and every output comes from a register at the pin. Both resets come from the top's pins and are released by
the partition's own synchronizers.

.. list-table:: Partition ports (``clk`` unless named)
   :header-rows: 1
   :widths: 20 6 6 8 60

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, or ``scan_clk_pk`` in test.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset from the top's pin, asynchronous.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, or ``scan_clk_pk`` in test.
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset from the top's pin, asynchronous.
   * - ``job_valid``
     - in
     - 2
     -
     - A beat on lane ``e``.
   * - ``job_data``
     - in
     - 128
     -
     - Beat data, bytes in the low ``job_count`` bytes.
   * - ``job_count``
     - in
     - 8
     -
     - Valid bytes in the beat, 1 to 8, or 0 for a zero-length record.
   * - ``job_first``
     - in
     - 2
     -
     - First beat of a job. Tunnel, sequence number and status are taken with it.
   * - ``job_last``
     - in
     - 2
     -
     - Last beat of a job.
   * - ``job_tunnel``
     - in
     - 18
     -
     - Tunnel of the job, for the output words only.
   * - ``job_seq``
     - in
     - 32
     -
     - Sequence number of the job.
   * - ``job_status``
     - in
     - 4
     -
     - ``out_status`` code for the job's words. 2 and 3 come only with a record.
   * - ``job_credit``
     - out
     - 2
     - 0
     - One pulse per beat that leaves engine ``e``'s input buffer.
   * - ``tok_valid``
     - out
     - 2
     - 0
     - A token word on lane ``e``.
   * - ``tok_data``
     - out
     - 128
     - 0
     - Compressed stream bytes, as ``out_data``.
   * - ``tok_last``
     - out
     - 2
     - 0
     - Last word of the job.
   * - ``tok_bytes``
     - out
     - 32
     - 0
     - As ``out_bytes``.
   * - ``tok_tunnel``
     - out
     - 18
     - 0
     - Tunnel taken with the job's first beat.
   * - ``tok_seq``
     - out
     - 32
     - 0
     - Sequence number taken with the job's first beat.
   * - ``tok_status``
     - out
     - 4
     - 0
     - Status taken with the job's first beat.
   * - ``tok_credit``
     - in
     - 2
     -
     - One pulse per word the top has freed for engine ``e``.
   * - ``swap_engine``
     - in
     - 1
     -
     - Engine of the swap commands in this cycle.
   * - ``swap_start``
     - in
     - 1
     -
     - Pulse, a load begins.
   * - ``swap_position``
     - in
     - 11
     -
     - With ``swap_start``, the tunnel's next write position ``P``.
   * - ``swap_length``
     - in
     - 12
     -
     - With ``swap_start``, the tunnel's valid history length ``L``, 0 to 2,048.
   * - ``swap_write``
     - in
     - 1
     -
     - Write one history word through port A and rebuild its heads.
   * - ``swap_write_address``
     - in
     - 8
     -
     - Word ``w``, which holds positions ``8w`` to ``8w+7``.
   * - ``swap_write_data``
     - in
     - 64
     -
     - Byte ``k`` is position ``8w+k``.
   * - ``swap_read``
     - in
     - 1
     -
     - Read one history word through port B.
   * - ``swap_read_address``
     - in
     - 8
     -
     - Word to read.
   * - ``swap_read_valid``
     - out
     - 1
     - 0
     - Read data is valid, 4 cycles after ``swap_read``.
   * - ``swap_read_data``
     - out
     - 64
     - 0
     - The word read, laid out as ``swap_write_data``.
   * - ``swap_done``
     - in
     - 1
     -
     - Pulse, the load has ended.
   * - ``swap_error``
     - in
     - 1
     -
     - With ``swap_done``, the load's read failed.
   * - ``mbist_start``
     - in
     - 1
     -
     - Pulse, start MBIST of the partition's six SRAMs.
   * - ``mbist_done``
     - out
     - 1
     - 0
     - MBIST and the following initialization have finished. Cleared by ``mbist_start``.
   * - ``mbist_fail``
     - out
     - 6
     - 0
     - Sticky fail flag per SRAM, cleared by ``mbist_start``.
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     -
     - Ring byte and frame marker on ``ring_clk``, from the previous node.
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - 0
     - Ring byte and frame marker on ``ring_clk``, to the next node.
   * - ``scan_in``
     - in
     - 8
     -
     - Chain segment inputs, from the top's lockup latches.
   * - ``scan_out``
     - out
     - 8
     - 0 in RTL
     - Chain segment outputs, driven 0 until stitching.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - As at the top.

The SRAMs of a partition are numbered for ``mbist_fail`` and the ring: 0 engine 0 history even, 1 engine 0 history
odd, 2 engine 0 heads, 3 engine 1 history even, 4 engine 1 history odd, 5 engine 1 heads.

Job lanes and token lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has its own lane with credit flow control and no ready signal. After a core reset the top holds 8
lane credits per engine, the depth of the engine's input buffer. It sends a beat only with a credit, and the
partition pulses ``job_credit[e]`` once for every beat that leaves the buffer, which is when the engine takes the
beat's last byte. A beat sent without a credit corrupts the buffer, and a simulation assertion reports it.

A job is its beats from the one with ``job_first`` to the one with ``job_last``, in order and without beats of other
jobs between them. A one-beat job has both flags. A zero-length record is one beat with ``job_count`` 0, both flags
and status 2 or 3, and gives one record word. Every job on a lane must belong to the tunnel last loaded into that
engine. The engine compresses against its resident history whatever ``job_tunnel`` says, and the tunnel only tags
the words.

The token lanes run the other way. After a core reset the partition holds 2 credits per engine, the depth of the
top's buffer for that engine. It sends a word on ``tok_*`` only with a credit, and the top pulses ``tok_credit[e]``
once for every word it frees. Each word carries the job's tunnel, sequence number and status, and ``tok_bytes`` and
``tok_last`` as on ``out_*``.

Swap port
~~~~~~~~~

The swap unit in the top drives one swap port per partition and runs one swap at a time. A swap starts a load on
one engine with ``swap_start``, writes the incoming history word by word with ``swap_write``, reads the outgoing
history with ``swap_read`` and ends with ``swap_done``. ``swap_engine`` stays the same through a swap. The latencies
below count from the cycle ``t`` in which a command is at the partition's pins.

.. list-table:: Swap port timing
   :header-rows: 1
   :widths: 28 72

   * - command in cycle ``t``
     - effect
   * - ``swap_start``
     - The engine takes ``P`` and ``L`` and advances its generation at the end of cycle ``t+1``. If the
       generation wraps (from 31 to 1) the heads are swept for 256 cycles from ``t+2`` instead of rebuilt.
   * - ``swap_write``
     - The word is in the history RAM at the end of ``t+1``, and the heads of positions ``8w`` and ``8w+4`` are
       written at the end of ``t+2`` where ``2 <= age(q) <= L``, the specification's rebuild rule. With ``L`` =
       2,048 the newest byte's pair, which would reach across the ring seam to the oldest byte, gets no head.
   * - ``swap_read``
     - ``swap_read_valid`` and ``swap_read_data`` in cycle ``t+4``. The data holds the tunnel's bytes at those
       positions, the newest ones taken from the engine's recent-byte register. Bytes outside the valid history
       are undefined.
   * - ``swap_done``
     - The load ends at the end of ``t+1``, and the engine takes bytes from ``t+2``, or from the end of a sweep
       still running.
   * - ``swap_done`` with ``swap_error``
     - The engine also sets ``L`` to 0 and advances its generation once more, sweeping if it wraps.

The partition relies on its user for the rest, and the top keeps every rule:

1. ``swap_start`` goes only to an idle engine, one that holds no beat and whose last job's last word has left.
2. ``swap_read`` and ``swap_write`` come only between ``swap_start`` and ``swap_done`` of a load of that engine. Both
   win the RAM ports over the engine's own use, so in a job they would corrupt it.
3. A word that must be read out is read at least one cycle before it is written, and never in the same cycle.
   The top reads every word at least two cycles ahead.
4. Beats of the incoming tunnel never come before ``swap_start``, or they would be compressed against the
   outgoing history. The engine holds beats that come earlier than ``swap_done`` in its input buffer until the
   load ends. The top sends them only from its ``load_done``, so they reach the pins after ``swap_done``.
5. No ``swap_start`` comes within 256 cycles after the partition's core reset ends, while the heads are swept. A
   load in that window still compresses correctly, but its heads are not rebuilt.

MBIST ports
~~~~~~~~~~~

A pulse on ``mbist_start`` starts the partition's controller, which tests its six SRAMs through their BIST ports
and then sweeps the heads of both engines as after a reset. ``mbist_done`` falls in the third cycle after
``mbist_start`` and rises again when the March run and the heads sweep have finished. ``mbist_fail`` is cleared with ``mbist_done`` and collects a sticky flag per SRAM. A start is taken only
while the controller is idle or done, and the top sends it only while every engine is idle.

Scan ports
~~~~~~~~~~

Chain ``c`` of the top starts at ``scan_in[c]``, runs through its segment of top flops on ``scan_clk_top``, a
lockup latch, then segment ``c mod 8`` of partition ``c / 8`` on ``scan_clk_pk``, and ends at ``scan_out[c]``. In
shift the top's flops shift on the rising edge at 0 ns of the 40 ns period and partitions 0 to 3 at 4, 8, 12 and
16 ns, and the lockup latch, transparent while the top's clock is low, hands each bit across. With ``scan_mode``
high the resets of both levels come straight from ``rst_n`` and ``ring_rst_n``.

Scan test
---------

A scan test runs with ``scan_mode`` high from its first cycle to its last, in tester cycles of 40 ns. Times
below count from the start of a tester cycle at the block's pins. A pattern is shifted in by load cycles,
captured by one pulse on all five scan clocks, and shifted out by unload cycles, and the unload of one pattern
is the load of the next. A load or unload cycle pulses the scan clocks on their staggered edges: ``scan_clk_top``
rises at 0 ns and ``scan_clk_p0`` to ``scan_clk_p3`` at 4, 8, 12 and 16 ns, each staying high for 20 ns. The
capture cycle raises all five at 0 ns for 20 ns. A dead cycle has no pulse on any clock.

.. list-table:: Tester cycles of a scan test
   :header-rows: 1
   :widths: 24 22 30 24

   * - cycles
     - scan clocks
     - ``scan_en``
     - ``scan_mode``
   * - set-up, two or more dead cycles
     - no pulse
     - rises 0 to 18 ns into the last set-up cycle
     - rises in the first set-up cycle
   * - load, one per flop of the longest chain
     - staggered pulses
     - 1
     - 1
   * - one dead cycle
     - no pulse
     - falls 0 to 18 ns into the cycle
     - 1
   * - capture, one cycle
     - all five at 0 ns
     - 0 at the pulse, rises 0 to 18 ns into the cycle
     - 1
   * - unload, one per flop of the longest chain
     - staggered pulses
     - 1
     - 1
   * - end, two or more dead cycles
     - no pulse
     - falls 0 to 18 ns into the first end cycle
     - falls in the last end cycle

``scan_mode`` must change only while ``clk``, ``ring_clk`` and the five scan clocks are all low, because it
switches the clock muxes and the reset bypasses of both levels. ``scan_en`` changes only in cycles that carry
no shift pulse. In a load cycle partition 3 still shifts at 16 ns, so a change right after the cycle start
would reach some of its flops before that edge, and the last shift would take functional data. A change in
the dead cycle has until the capture edge, 40 ns after the cycle start, and every edge before it lies at least
24 ns back. A change in the capture cycle has until the first unload edge, 40 ns after the capture edge, and
must reach no flop before that flop has taken the capture edge. ``rst_n`` and ``ring_rst_n`` stay high during
load and unload.

The last load cycle, the change to capture, the capture pulse and the change back look as follows, at 2 ns a
character (``#`` high, ``_`` low, ``x`` may change):

.. code-block:: text

                 load                dead                capture             unload
                 |                   |                   |                   |                   |
   scan_clk_top  ##########______________________________##########__________##########__________
   scan_clk_p0   __##########____________________________##########____________##########________
   scan_clk_p1   ____##########__________________________##########______________##########______
   scan_clk_p2   ______##########________________________##########________________##########____
   scan_clk_p3   ________##########______________________##########__________________##########__
   scan_en       ####################xxxxxxxxx___________xxxxxxxxx###############################
   scan_mode     ################################################################################

The window of 0 to 18 ns counts from the mean arrival of ``scan_clk_top`` at the top's flops, like the other
port budgets, and sign-off times ``scan_en`` against it in capture mode at both levels.

Control ring
------------

The ring carries one byte and a frame marker per ``ring_clk`` cycle from ``ring_in_*`` through the top's node
(hop 0) and the nodes of partitions 0 to 3 (hops 1 to 4) to ``ring_out_*``. Every node registers the ring at its
input and its output, and the top adds an output register after partition 3, so every byte leaves ``ring_out_*``
11 ring cycles after it entered ``ring_in_*``. The ring master sends frames and reads the answers as they come
back.

A frame is four bytes in consecutive ring cycles, with the frame marker high on the first byte only. Frames may
follow each other without a gap. A marker in the middle of a frame starts a new frame, and the old one is
abandoned without an access if its data byte had not yet reached its target. Bytes outside frames pass through
unchanged.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 44 44

   * - byte
     - sent by the master
     - changed on the way
   * - 0, header
     - ``[3:0]`` hop count, ``[4]`` 1 for a write, 0 for a read, ``[7:5]`` 0
     - Every node decrements ``[3:0]`` modulo 16. ``[7:4]`` pass unchanged.
   * - 1, address
     - register address
     - unchanged
   * - 2, data
     - write data, or 0 for a read
     - The target puts the read data here on a read.
   * - 3, status
     - 0
     - The target sets ``[0]`` acknowledge, ``[1]`` error and ``[2]`` retry. Other bits pass unchanged.

The node that receives hop count 0 is the target. The decremented count is then 15, so no later node serves the
frame again, and every frame comes back with its hop count less five. A frame that comes back with acknowledge 0
reached no node (hop count 5 to 15). Error means that the register does not exist, and a read then returns 0, or
that a write went to a read-only register and was ignored. Retry means that a read found a value not yet valid,
and the master must read again. The access happens in the ring cycle in which the data byte passes the target,
and frames are served in the order they are sent.

For example, a write of 1 to the top's CONTROL is sent as 0x10 (marker high), 0x01, 0x01, 0x00 and comes back as
0x1B, 0x01, 0x01, 0x01. A read of partition 2's SCRATCH is sent as 0x03, 0x1F, 0x00, 0x00 and comes back as
0x0E, 0x1F, the value, 0x01.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

Configuration lives in core-domain registers, which a core reset clears. The ring node keeps a copy of each for
reads, and exchanges it with the core continuously (section Crossing between the ring and the core). The error
counters live in the ring domain, so a ring reset clears them and a core reset does not. Every address not listed
gives an error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 8 16 36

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
     - Node kind, "T".
   * - 0x01
     - CONTROL
     - RW
     - 0x00
     - core
     - ``[0]`` enable. Bits ``[7:1]`` read 0.
   * - 0x02
     - BASE_LOW
     - RW
     - 0x00
     - core
     - History base bits ``[7:0]``, address bits ``[27:20]``.
   * - 0x03
     - BASE_HIGH
     - RW
     - 0x00
     - core
     - ``[3:0]`` history base bits ``[11:8]``, address bits ``[31:28]``. Bits ``[7:4]`` read 0.
   * - 0x04
     - STATUS
     - R, ``[4]`` W1C
     - 0x00
     - core snapshot, ``[4]`` ring
     - Status bits below.
   * - 0x05
     - MBIST_START
     - W
     - 0x00
     - ring to core
     - Writing ``[0]`` = 1 requests an MBIST start. Reads 0.
   * - 0x08
     - MBIST_FAIL0
     - R
     - 0x00
     - core snapshot
     - Fail flags 7 to 0.
   * - 0x09
     - MBIST_FAIL1
     - R
     - 0x00
     - core snapshot
     - Fail flags 15 to 8.
   * - 0x0A
     - MBIST_FAIL2
     - R
     - 0x00
     - core snapshot
     - Fail flags 23 to 16.
   * - 0x0B
     - MBIST_FAIL3
     - R
     - 0x00
     - core snapshot
     - ``[3:0]`` fail flags 27 to 24.
   * - 0x10, 0x11
     - SEQUENCE_ERRORS
     - R, W clears
     - 0
     - ring
     - Jobs rejected for their sequence number, low and high byte.
   * - 0x12, 0x13
     - RULE_REJECTS
     - R, W clears
     - 0
     - ring
     - Jobs rejected by an input rule, low and high byte.
   * - 0x14, 0x15
     - AXI_ERRORS
     - R, W clears
     - 0
     - ring
     - Failed loads and failed write-backs, low and high byte.
   * - 0x1F
     - SCRATCH
     - RW
     - 0x00
     - ring
     - No function.

.. list-table:: STATUS (0x04)
   :header-rows: 1
   :widths: 10 90

   * - bit
     - meaning
   * - 0
     - Idle. Set when no beat is in the input register, no job is open, nothing is parked, every engine is
       idle, the tunnel-state sequencer is idle and not sweeping, no swap, write-back or AXI transfer is
       outstanding and the merger is empty.
   * - 1
     - Enabled, the core's CONTROL[0].
   * - 2
     - MBIST running, from an accepted start until all five levels report done.
   * - 3
     - MBIST done in all five levels.
   * - 4
     - MBIST start refused. Sticky, cleared by writing 1 to this bit, by an accepted start and by a ring reset.
   * - 5
     - Any MBIST fail flag set.
   * - 7:6
     - 0.

.. list-table:: MBIST fail flags
   :header-rows: 1
   :widths: 20 80

   * - flag
     - SRAM
   * - 0
     - tunnel state
   * - 1
     - descriptors (park)
   * - 2
     - staging even
   * - 3
     - staging odd
   * - 4 to 9
     - partition 0, SRAM 0 to 5
   * - 10 to 15
     - partition 1, SRAM 0 to 5
   * - 16 to 21
     - partition 2, SRAM 0 to 5
   * - 22 to 27
     - partition 3, SRAM 0 to 5

Each counter is 16 bits and saturates at 0xFFFF. Reading its low byte returns that byte and takes a copy of the
high byte, which the next read of the high byte address returns. The copy is one register shared by all counters
of a node, so the low and high reads of one counter must follow each other with no other low read between them.
A write of any value to either address clears the counter, and an event in the same ring cycle as the clear is
counted after it. A counter counts every event, up to five in one ring cycle.

Partition registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four partitions are one design and have the same registers, told apart only by hop count. Every address not
listed gives an error, and so does a write to a read-only register.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 8 16 40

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
     - Node kind, "P".
   * - 0x04
     - STATUS
     - R
     - 0x00
     - core snapshot
     - ``[0]`` engine 0 busy, ``[1]`` engine 1 busy, ``[2]`` MBIST running, ``[3]`` MBIST done, ``[4]`` any MBIST
       fail flag set, ``[7:5]`` 0.
   * - 0x08
     - MBIST_FAIL
     - R
     - 0x00
     - core snapshot
     - ``[5:0]`` fail flags of the partition's SRAMs 0 to 5, ``[7:6]`` 0.
   * - 0x10, 0x11
     - JOBS0
     - R, W clears
     - 0
     - ring
     - Jobs finished by engine 0, records included, counted when the last word leaves the partition.
   * - 0x12, 0x13
     - JOBS1
     - R, W clears
     - 0
     - ring
     - Jobs finished by engine 1.
   * - 0x1F
     - SCRATCH
     - RW
     - 0x00
     - ring
     - No function.

An engine is busy while it holds a beat, a token or an unsent word, and while it loads or sweeps its heads. The
job counters follow the scheme of the top's counters.

Crossing between the ring and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each control block runs one request and acknowledge exchange between ``ring_clk`` and ``clk`` over and over, one
every 6 ring cycles. The top's request word carries the CONTROL and BASE bytes written since the previous
exchange, each with its own flag so that a byte not written is never sent, and an MBIST start request. The result
word brings back the core's CONTROL, BASE, status and fail flags. A partition's exchange only brings back its
status and fail flags.

So a write to CONTROL or BASE changes the ring's copy at once, and a read returns the written value from the next
frame on. The core takes the value within 8 ring cycles of the frame's data byte entering ``ring_in_data``. If
several writes to one register fall between two exchanges, the core sees only the last. STATUS and the fail flags
are snapshots, at most 10 ring cycles old when they are read. An event in the core reaches its ring counter
within 5 ring cycles, as a 4-bit Gray count through a synchronizer.

These bounds were measured in a simulation of the top's control block alone, over 60 writes, status changes and
events at varied clock phases, and 20 ring resets.

MBIST from the ring
~~~~~~~~~~~~~~~~~~~

MBIST tests all 28 SRAMs with March C- through their BIST ports at ``clk``, twice over, first through port A with
an all-zero background, then through port B (port A for a one-port RAM) with the background 0x5555. All SRAMs of
a level run in parallel, 10,268 cycles from the start, and then every level runs the initialization of a core
reset, so that every tunnel is empty and unsynchronized afterwards. MBIST keeps CONTROL and BASE.

A start is requested by writing 1 to MBIST_START. The core accepts it only if CONTROL[0] is 0 (counting a CONTROL
write carried by the same exchange), STATUS[0] idle is 1 and no MBIST is running. It then pulses ``mbist_start`` to
its own controller and to all four partitions in one cycle, holds the enable low until all five levels report
done, and clears STATUS[4]. Otherwise the start is refused, STATUS[4] is set and nothing else happens. A run goes
like this:

1. Stop the input and wait until STATUS ``[0]`` is 1, then write CONTROL 0 and STATUS 0x10, and read STATUS until
   ``[1]`` is 0 and ``[0]`` is 1. The order matters because the swap unit takes no request while CONTROL[0] is 0,
   so a job that still waits for its swap when the subsystem is disabled stays waiting, and idle does not come
   until CONTROL is 1 again.
2. Write MBIST_START 1, then read STATUS until ``[2]`` is 1, or ``[4]`` is 1 if the start was refused.
3. Read STATUS until ``[2]`` is 0 and ``[3]`` is 1. In simulation all five levels were done 10,761 cycles
   (86 us) after the start pulse.
4. Read MBIST_FAIL0 to MBIST_FAIL3 and each partition's MBIST_FAIL, then write CONTROL 1.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one tunnel, memory word, register or bus, or
state that their order is free.

.. list-table:: Jobs and tunnels
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - Two first beats of one tunnel while the first job is open
     - The second is rejected with status 3 and the first job goes on.
   * - Two jobs of one tunnel in sequence, the second arriving just after the first closed
     - The second is checked after the first, against the state the first left, and its words follow the
       first job's words.
   * - A job and a record of one tunnel
     - The record is placed like a job of its tunnel, down its engine's lane, into the park behind the
       tunnel's jobs, or straight to the merger. It leaves after the tunnel's earlier jobs and before its
       later ones.
   * - A record held in the merger and engine words in the same cycle
     - The record goes first.
   * - A job whose tunnel is being loaded
     - The job waits in the park. Its first parked beat may leave the park in the cycle of ``load_done`` and
       reaches the engine 3 cycles later.
   * - A beat of a job whose parked beats have all drained
     - It goes straight down the lane when the engine has a credit, after every drained beat, and is parked
       again when the engine has none.
   * - A job whose tunnel's write-back is outstanding
     - The tunnel is not loaded before the last write response. A failed write-back empties the history first,
       and the job then carries status 1.
   * - A first beat for an idle engine's tunnel in the cycle the top would pick that engine for a swap
     - The beat wins and goes down the lane, and the swap takes another engine.
   * - A job waiting for an engine while every resident tunnel keeps sending jobs
     - The least recently used engine is reserved, its tunnel's new jobs wait behind the waiting job, and that
       engine is swapped once it is idle.
   * - A sequence error found by the sequencer for a parked job
     - Its parked beats are discarded, its later beats are dropped, and one record takes its place in the
       tunnel's order.
   * - A parked beat's write and a drain read on the descriptor RAM
     - The write wins, and the drain uses the next cycle without a write. While a draining job's engine has two
       beats or fewer queued, beats that would be parked wait in the input register, so the drain gets the port.
   * - Operations of the tunnel-state sequencer
     - One at a time, in this order of priority: the sweep, queued write-back errors, the sequence check of the
       oldest parked job, the service of the oldest waiting job. A candidate it has acted on is withdrawn for
       one cycle. A job of a tunnel that is not resident, with nothing older of its tunnel, no job waiting for
       service, no write-back pending and an idle engine, is checked and swapped in by one operation, and the
       swap request leaves 5 cycles after the job's first beat.
   * - A sequence error on a job that the sequencer checks and swaps in by one operation
     - The tunnel is loaded all the same, and the bound descriptor carries the job's record instead of the
       job.
   * - The fast path and the sequencer on one resident row
     - Never in one cycle. A tunnel with any descriptor takes no fast path, and the engine the fast path targets
       is excluded from the sequencer's choice.
   * - Two tunnels for one engine
     - Never. A tunnel is resident in at most one engine, and an engine holds one tunnel.
   * - Jobs of different tunnels
     - Order free. Their words interleave on ``out_*``.

.. list-table:: Engine memories
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - A head read and a head write on one address in one cycle
     - The read is not issued, and the written head is forwarded, so a byte sees the head as the previous
       position wrote it.
   * - Two rebuild writes on one head address in one cycle
     - Only position ``8w+4`` is written, and the write of ``8w`` is dropped.
   * - Heads sweep and rebuild
     - The sweep wins. A load that wraps the generation sweeps and does not rebuild.
   * - History port A write and port B read of one word in one cycle
     - Never in a job, because every byte of the word port A writes is taken from the recent-byte register. At the
       swap port it is forbidden. The RAM's data would be undefined, and a simulation assertion fails.
   * - ``swap_read`` of a word before ``swap_write`` of it
     - The old word is returned.
   * - ``swap_read`` of a word after ``swap_write`` of it
     - The new word is returned, except for the outgoing tunnel's newest bytes in its last, partly filled
       32-bit half word, which come from the copy the engine took at ``swap_start``. The top never reads a word
       after writing it.
   * - Both history ports write one word
     - Never. Port B only reads.
   * - A history write and a match-extension prefetch on port A
     - The write takes port A, and prefetches use the cycles without a write.

.. list-table:: Swap unit and staging
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - Two swaps
     - One at a time. A request is taken only when its swap can start at once. The next may start in the cycle
       the previous load ends.
   * - Two swaps on one engine
     - The second reads out only after the first load's last write.
   * - A swap on an engine whose previous tunnel is still being written back
     - Allowed. The old copy is in its staging slot, not in the engine.
   * - Read-out and write-back on one staging slot
     - Never. They use different slots, and a slot is written back only after its read-out has ended.
   * - Staging port A write and port B read on one address
     - Never, because they use different slots.
   * - One tunnel in both staging slots
     - Never, because a tunnel with a write-back outstanding is not loaded.
   * - A swap request with both slots full and a non-empty outgoing history
     - It waits for the cycle after the next write-back ends.

.. list-table:: Configuration and the ring
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - A CONTROL write and the core's use of the enable
     - The core changes its enable in one cycle at the exchange. ``in_ready`` follows one cycle later, and the
       swap unit takes no new request from that cycle on.
   * - CONTROL 0 during traffic
     - No new beat and no new swap. Jobs in the engines, swaps and write-backs that have started, and the output
       go on. A job that has reached its engine, or whose swap has started, completes once every beat of it has
       been taken, also when its last beat waits in the skid behind a beat of another tunnel. Any other job waits
       for CONTROL 1. Where a beat's admission could change if the other beat went first, the two keep the order
       of the pins.
   * - A BASE write during traffic
     - A swap takes the base when it is accepted, so no transfer in flight moves. The base must still only be
       changed while every tunnel is empty (section AXI4 master).
   * - Two writes to one register between exchanges
     - The core sees only the last.
   * - A read of CONTROL or BASE while a written value crosses
     - The written value.
   * - A read of STATUS or a fail register while the core changes
     - The last snapshot.
   * - A read of CONTROL, BASE, STATUS or MBIST_FAIL0 to 3 after a ring reset, before the first exchange returns
     - Retry, with the ring's reset value as data.
   * - A read of a partition's STATUS or MBIST_FAIL after a ring reset, before its first snapshot returns
     - 0, without retry.
   * - An MBIST start while enabled, not idle, or while MBIST runs
     - Refused, STATUS[4] set, traffic unharmed.
   * - A CONTROL write and an MBIST start in one exchange
     - The start is judged against the new enable.
   * - A counter clear and an event in one ring cycle
     - The event is counted after the clear.
   * - Frames to different nodes
     - Order free. Each frame is served once, by its target, in the order the frames were sent.

.. list-table:: AXI
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - An error response on one beat of a load
     - Every beat is still taken. The load ends with an error, the engine holds an empty history and the job
       carries status 1. AXI_ERRORS adds one.
   * - Error responses on both bursts of a load or of a write-back
     - One failure, counted once.
   * - An error response on a write-back
     - The tunnel's history becomes empty before it can be loaded again, and its next accepted job carries
       status 1. AXI_ERRORS adds one.
   * - A read and a write of one tunnel's block
     - Never at once. The read waits for the last write response.
   * - Reads and writes of different tunnels
     - Order free.
   * - A read beat with no read address offered or accepted, or a write response with no write burst
       outstanding
     - Not taken, because ``RREADY`` and ``BREADY`` are low.

Resets
------

``rst_n`` resets the core domain of both levels and ``ring_rst_n`` their ring domains. Each asserts at once and is
released at the second rising edge of the domain's clock after the pin rises, when the level's two-flop
synchronizer lets go. No port accepts a transfer while the logic behind it is in reset. ``in_ready``,
``axi_rready`` and ``axi_bready`` are low, no output is valid, the ring nodes take no byte and send zeros, and a
partition ignores its lane, swap and MBIST inputs.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_n``
     - The configuration is cleared to enable 0 and history base 0. Every history is discarded, so every tunnel
       is empty and unsynchronized. The open-jobs table, the resident table and the descriptors are cleared,
       and jobs open at the reset are lost without output. A swap and write-backs in flight are abandoned, which
       is why the AXI slave must be reset with the core. Every engine sweeps its heads (256 cycles) and the top
       sweeps the tunnel-state RAM (512 cycles). A running MBIST stops with done low.

       ``in_ready`` rises once the sweep has ended and CONTROL[0] is 1. ``out_valid``, ``axi_arvalid``,
       ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready`` stay low until there is work.

       The ring keeps serving frames and the counters keep their values. Until the next exchange returns, the
       top's copies of core values and each partition's STATUS and MBIST_FAIL hold values that the core had
       before the reset, and then CONTROL and BASE read 0. A CONTROL or BASE write made during the reset is
       applied after it ends.
   * - ``ring_rst_n``
     - The ring nodes, the exchanges, the counters, SCRATCH, STATUS[4] and the counters' high-byte copy are
       cleared, and a frame in flight is lost. The configuration, the core's outputs and the traffic go on
       unchanged. A CONTROL or BASE write whose exchange had reached the core is applied whole.

       Reads of the top's copies of core values answer retry until the first exchange returns, at most 8 ring
       cycles after the pin rises. Events during the reset and in the first 8 ring cycles after it are not
       counted.

The source must resume at a job boundary on every tunnel after a core reset. Events in about the last 25 cycles
before a core reset may be missing from the counters. A CONTROL or BASE write that the core took in the last
exchange before a core reset, less than 6 ring cycles before it, is applied again when the reset ends. So the
enable can come back by itself after such a reset, which the ring master avoids by not writing CONTROL just
before it resets the core.

.. list-table:: An access in the first cycle after the reset ends
   :header-rows: 1
   :widths: 15 25 60

   * - reset
     - access
     - result
   * - ``rst_n``
     - beat on ``in_*``
     - Not taken. ``in_ready`` stays low through the tunnel-state sweep and until the core is enabled. With
       CONTROL written 1 during the sweep it rose 515 cycles after ``rst_n`` rose in simulation.
   * - ``rst_n``
     - ``out_ready`` high
     - Nothing to take, because ``out_valid`` is low.
   * - ``rst_n``
     - R beat or B response
     - Not taken, because ``axi_rready`` and ``axi_bready`` are low.
   * - ``rst_n``
     - ring frame
     - Served. A write to CONTROL or BASE reaches the core at the next exchange. An MBIST start is refused until
       the tunnel-state sweep has ended.
   * - ``rst_n``
     - partition lane or swap command
     - Ignored while the partition's synchronizer still holds the reset. The top sends none before its sweep
       has ended.
   * - ``ring_rst_n``
     - ring frame
     - The nodes sample ``ring_in_*`` from the third rising edge after the pin rises. A frame whose header
       comes earlier is lost and comes back without a marker, so the master resends it when no answer has
       come back. A later frame is served, with retry on the top's copies of core values until the first exchange
       returns.
   * - ``ring_rst_n``
     - job, output or AXI transfer
     - Unaffected.

With both resets at once the ring answers retry on the top's copies of core values until the core reset has
ended and an exchange has returned.

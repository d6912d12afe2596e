LZS compression subsystem: specification
=========================================

The subsystem compresses VPN tunnel payloads with stateful LZS (Stac LZS as in RFC 1974, with the history kept
across the packets of a tunnel). Eight engines each compress one byte per cycle at 125 MHz, which is the byte
rate of a 1 Gb/s port. A tunnel's 2 KB history stays in the engine that last served it, and it is swapped with
chip memory over AXI4 when another tunnel needs that engine. Heads (the hash table that finds match
candidates) are never saved: each load starts a new heads generation and rebuilds the heads from the loaded
history.

The design has two levels. ``lzs_part`` is a hardened partition with two engines and six SRAMs, placed four
times. ``lzs_top`` is the context manager: it owns the job input, the dispatcher with the tunnel state, the park
for waiting jobs, the history swap unit, the output merger, the control ring node and the top's four SRAMs.
Ports and registers are listed in the interface document, and the integration notes give what the chip must
provide.

Job flow
--------

A job is one packet of one tunnel. Its beats arrive on ``in_*``, 8 bytes a beat, interleaved with the beats of
other jobs, and every beat carries the job's tunnel, 16-bit sequence number and length (1 to 16,383 bytes).
A job of ``len`` bytes has ``ceil(len / 8)`` beats, and its last beat holds ``((len - 1) mod 8) + 1`` bytes in its
low bytes. Byte ``k`` of a beat is in bits ``[8k+7:8k]``. There is no last-beat flag: the dispatcher counts the
bytes of every open job in its open-jobs table.

The source keeps two rules. It never interleaves two jobs of one tunnel and sends a tunnel's jobs in sequence
order, and it keeps at most eight jobs open (first beat sent, last not yet). Under these rules some engine always
empties without further input, so the input cannot deadlock. The top enforces both: a first beat that would
open a second job of a tunnel (a beat of an open tunnel with another sequence number), a ninth open job, and a
job of length 0 are rejected with status 3 ("input rule"). These checks come before the sequence check and change
no sequence state.

The dispatcher keeps the state of the eight resident tunnels in flip-flops (the resident table) and the state of
all 512 tunnels in the tunnel-state RAM. A first beat whose tunnel is resident, whose engine is neither loading
nor reserved, and that has no job of its tunnel parked, takes the fast path: it is sequence-checked against the
resident row and goes down its engine's lane in the next cycle. Every other job is parked. Its descriptor
(tunnel, sequence number, length, parked beats) waits in age order, and its beats are written into the
descriptor RAM, which holds 8 regions of 32 beats, so beats of resident tunnels pass them. A small sequencer
(the only user of the tunnel-state RAM, one operation at a time) then checks the parked job's sequence number
and finds it an engine, and its beats drain into the engine once the load has ended.

For example, a job of tunnel 7, which is not resident and has no write-back pending, arrives while an engine
is idle, no other job waits for an engine and nothing older of tunnel 7 is parked. The sequencer checks it and
swaps it in by one operation: it binds the engine, reads tunnel 7's state word once, and sends the swap request
as the word leaves the RAM, 5 cycles after the job's first beat. The
check only decides whether the bound descriptor then carries the job or its error record, so a rejected job of a
non-resident tunnel may still cause a load. A drain may issue in the cycle of ``load_done``, and the first
parked beat reaches the engine 3 cycles later. Once every parked beat of the job has drained, its later beats
pass straight from the dispatcher to the lane and skip the RAM, and a beat is parked again only when the engine
has no credit.

The descriptor RAM has one port, and a park write normally takes it first. While a bound job has parked beats
and its engine has two beats or fewer queued (lane credits at least ``IN_BUFFER_BEATS - 2``, seen a cycle late),
a beat that would be parked waits in the input register instead, so the drain gets the port and a swapped-in
tunnel catches up without starving its engine. ``in_ready`` can fall for this reason, besides a missing lane
credit, no free descriptor and a full park region.

While the subsystem is disabled no swap starts, so a beat that waits for a descriptor or for room in its park
region stays at the head of the input register until CONTROL is 1 again. The beat in the skid behind it may
belong to a job that is bound to its engine and otherwise complete. To let that job finish, the input register
exchanges head and skid while the input is closed, when the two beats are of different tunnels. If the beat
that went ahead is not taken within two cycles, the older beat goes back to the head. No exchange may change a
beat's admission, so the two beats keep the order of the pins where the skid's beat may open a job and the head
beat closes one of eight open jobs or is a first beat while seven or more are open, and wherever the head beat is
a rejected first beat. For example, with seven jobs open a one-beat job at the head stays ahead of a first beat
that would open the eighth, since the one-beat job would otherwise be checked against eight open jobs and
rejected. The exchange is decided from registers only, so the dispatcher's late take signal still only enables
the head's load.

A job that needs an engine takes the least recently used idle engine. An engine is idle when no job of its
tunnel is in flight (first beat sent, ``job_left`` not yet seen), no fast-path job is open on it, no descriptor
is bound to it and it is not loading. ``job_left`` comes the cycle after the job's last word was accepted on
``out_*``, so a tunnel leaves an engine only after all its output has left the subsystem, and per-tunnel output
order follows. A use is counted when a load binds the engine or a job's first beat enters its lane, and after a
core reset engine 0 ranks as least recently used and engine 7 as most. As soon as the oldest parked job waits
for a swap, the least recently used engine that is not loading is reserved: its tunnel's new jobs are parked
behind the waiting job, so that engine empties. The waiting job takes whichever engine goes idle first. Without
the reservation, two or more resident tunnels that keep sending jobs starve the waiting job, which the message
model shows (section Protocol models).

After a core reset every tunnel is unsynchronized, and its first job sets its sequence number. Later, a job
whose number is not its tunnel's next is rejected with status 2: its beats are consumed and dropped, one record
goes out, the tunnel's next number becomes the rejected one plus one, and a ring counter counts it. So one lost
packet costs one rejected job. A record is placed exactly like a job of its tunnel, so it never overtakes an
earlier job of the tunnel:

* down the tunnel's lane as a zero-length job, if the tunnel is resident, its engine is loaded and not reserved,
  and nothing of the tunnel is parked;
* into the park behind the tunnel's jobs, if any job of the tunnel is parked or its engine is loading or
  reserved (four record descriptors, which hold no beats);
* straight to the output merger otherwise, where it is sent ahead of every engine word, because the tunnel's
  next job may already be loaded and compressed while the record waits for ``out_ready``.

Each engine packs its tokens into 64-bit words tagged with tunnel, sequence number, status and running byte
count. The output merger sends a held record first and otherwise serves the eight engines round robin, one
word a cycle on ``out_*``. A job's last word carries its compressed byte count in ``out_bytes``. A rejected job
is one word with data 0, ``out_bytes`` 0 and ``out_last`` 1.

Status 1 ("history reset") goes on the first accepted job of a tunnel that is compressed after its history was
emptied by a failed AXI transfer. For a failed load that is the job the load was for, and for a failed
write-back it is the tunnel's next accepted job. Records never take it, and a core reset empties every history
without giving status 1.

Engine
------

Each engine holds the history of its resident tunnel in two 256x32 RAMs (even and odd 32-bit words of each
64-bit history word), so any two adjacent words, which an unaligned candidate needs, are read in one cycle. Its
heads are one 512x16 RAM: entry ``h`` holds ``{gen[4:0], pos[10:0]}``. Port A of the history RAMs writes the
history and, in its free cycles, prefetches words for match extension. Port B reads the candidate words of every
byte. Candidate and match-source bytes less than 16 positions back come from the engine's 16-byte recent-byte
register, and so does every byte of the word that port A writes in a cycle, because the RAMs have no
same-address conflict handling. The history wrapper asserts in simulation that port B never reads the word port
A writes, and that the two ports never write one address. Every wrapper's checks start at the first clock edge
after its owner's core reset has been asserted and released, because before that a random start state means
nothing.

Compression rules
~~~~~~~~~~~~~~~~~

These rules are normative for the reference model and the engine, bit for bit. Per engine there is a generation
``gen`` (5 bits, 1 to 31, 0 marks an empty head), ``heads[512]``, the history ring ``hist[2048]``, the tunnel's
next write position ``P`` (11 bits) and its valid length ``L`` (0 to 2,048). The hash of bytes ``a`` (byte ``i``)
and ``b`` (byte ``i+1``) is 9 bits::

   H(a, b) = {a, 1'b0} ^ {1'b0, b} ^ {b[3:0], 5'b0}

A job of ``n`` bytes ``b[0..n-1]`` starts with ``P0 = P`` and ``L0 = L``, and byte ``j`` sits at position
``pos_j = (P0 + j) mod 2048``.

1. For every ``j`` in 0 to ``n-2``: ``h = H(b[j], b[j+1])``, the candidate is ``heads[h]`` as it was before
   position ``j`` wrote it (a write by position ``j-1`` to the same head is seen), and then
   ``heads[h] := {gen, pos_j}``. The last byte of a job gets no head and no candidate, and pairs never span two
   jobs.
2. A candidate is valid if and only if its generation equals ``gen`` and ``d = (pos_j - cand.pos) mod 2048``
   satisfies ``1 <= d <= min(L0 + j, 2047)``. Positions are 11 bits, so a head older than 2 KB aliases to a recent
   position. Its candidate still lies in valid history and is checked byte by byte, so this is allowed.
3. Greedy encoding from ``j = 0``. Let ``src(k)`` be the byte ``d`` positions before byte ``k``, from the history
   or from this job (``src(k) = b[k-d]`` when ``k - d >= 0``, overlap allowed as in LZ77). If ``j <= n-2``, the
   candidate of ``j`` is valid with distance ``d``, ``src(j) = b[j]`` and ``src(j+1) = b[j+1]``, a match of
   length 2 starts and extends while ``j + len < n`` and ``src(j+len) = b[j+len]``; then ``match(d, len)`` is
   emitted and ``j += len``. Otherwise literal ``b[j]`` is emitted and ``j += 1``. Heads are written for every
   position, inside matches too, and a match may run to the end of the job.
4. Tokens, bits sent most significant first. Literal: 0, then the 8-bit byte. Match: 1, then the offset (1 and
   7 bits for ``d < 128``, else 0 and 11 bits), then the length: 2 is 00, 3 is 01, 4 is 10, 5 is 1100, 6 is
   1101, 7 is 1110; for ``len >= 8`` with ``N = len - 8``, 1111, then 1111 while ``N >= 15`` (with ``N -= 15``),
   then ``N`` in 4 bits. For example 8 is 1111 0000, 22 is 1111 1110, 23 is 1111 1111 0000.
5. The job ends with the end marker 110000000 (match flag, short-offset flag, offset 0) and zero bits to the next
   byte boundary.
6. The bit stream is cut into bytes, first bit in bit 7. Output word ``w`` holds stream bytes ``8w`` to ``8w+7``
   with byte ``k`` in bits ``[8k+7:8k]``, and unused bytes of the last word are 0.
7. After the job ``P = (P0 + n) mod 2048`` and ``L = min(L0 + n, 2048)``, and every byte is in ``hist`` at its
   position.

Loads. Every placement of a tunnel on an engine is a load, the first after reset and a load of an empty history
included. If ``gen`` is 31, every head is swept to 0 (256 cycles, both ports), ``gen`` becomes 1, and this load
has no rebuild. Otherwise ``gen`` advances by one, and the heads are rebuilt as the history arrives. The history
arrives in whole 16-byte blocks, starting with the block of the oldest valid byte (``P - L``), upward with wrap,
each block once, the low 64-bit word of a block first. For each loaded word ``w`` the positions ``q = 8w`` and
then ``q = 8w+4`` get ``heads[H(hist[q], hist[q+1])] := {gen, q}`` when ``2 <= age(q) <= L``, with
``age(q) = (P - q) mod 2048`` taken in 1 to 2,048. The newest byte's pair ``(P-1, P)`` therefore never gets a
head, just as a job's last byte gets none. This matters when ``L = 2048``: the pair would then reach across the
ring seam from the newest byte to the oldest. Note that with ``L = 2048`` and ``P`` not a multiple of 16 the
first block holds the newest bytes too, so they are rebuilt first and older positions may later overwrite their
heads. When both
positions of a word hash to the same head, only ``8w+4`` is written, so the two ports never write one heads
address in a cycle. A load whose AXI read fails ends with ``swap_error``: the engine sets ``L := 0`` and advances
the generation once more (with the sweep rule). After a reset every engine sweeps, ``gen`` is 1, and every tunnel
has ``P = 0`` and ``L = 0``.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - step
     - level
   * - 0
     - beat accepted into the input register
     - top
   * - 1
     - open-jobs match, input rules, resident-table match, sequence check, lane select
     - top
   * - 2
     - lane register at the partition edge
     - top
   * - 3
     - engine input buffer, written through when empty
     - engine
   * - 4
     - byte window (``i``, ``i+1``)
     - engine
   * - 5
     - hash, heads read address
     - engine
   * - 6
     - heads RAM read, registered head
     - engine
   * - 7
     - head loop: generation compare, forwarding of the previous head write, valid-history check; history read
       address
     - engine
   * - 8
     - history RAM read, registered words
     - engine
   * - 9
     - compare; match start, extension or end
     - engine
   * - 10
     - token encode
     - engine
   * - 11
     - token register (``token_valid``, ``token_kind``, ``token_offset``, ``token_length``, ``token_literal``)
     - engine

The head loop of cycle 7 closes in one cycle. Every RAM output is registered next to its pins with no logic in
between, because the macros' slow clock-to-output leaves little of the period (section Memories).

Latency counting rule. The engine takes one byte a cycle, so byte ``k`` of a beat cannot start before cycle
``k``. Each byte is therefore counted from its beat's acceptance on ``in_*`` plus ``k``, the cycle in which it
would enter without contention. A byte that ends a literal or a match must reach the token register at most 13
cycles after that. No contention means that the engine is idle when the job's first beat arrives and its token
credits are free. The packer and the output merger come after the count. For example, a one-beat job
``ABCDEFGH`` accepted in cycle 100 has byte ``E`` (``k = 4``) counted from cycle 104, and its literal must be in
the token register by cycle 117. The engine-level run ``latency`` measures 11 cycles for every byte, so the table
leaves two cycles of margin (one of them because a match ends one cycle after its last byte).

Job boundaries cost no cycle on compressible data. When the next job's first byte is already waiting, its slot
also closes the previous job, and the previous job's end marker waits a cycle in a skid register behind the
token register. While the skid is full, later tokens are one cycle late. A job takes a separate end slot of one
cycle only when no next byte waits, when the skid is still full, or on incompressible data, where every cycle
has a token of its own.

Throughput
----------

An engine takes one byte a cycle on a resident tunnel, and eight engines match the 8-byte input bus. What the
subsystem reaches depends on the framing of jobs, so the throughput run uses 2,048-byte jobs of data that
compresses, framing included, to 8/9 or less. The bounds for such jobs are:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - resource
     - cost of one 2,048-byte job
     - bound for eight engines
   * - input bus
     - 256 whole beats, no partial last beat
     - 8 bytes a cycle
   * - engine
     - 2,048 byte cycles, closed by the next job's first byte
     - 8 bytes a cycle
   * - output bus
     - at 8/9: at most 1,820 bytes with marker and padding, 228 words
     - 8 x 228 = 1,824 words in 2,048 cycles, 89% of the output
   * - output, incompressible data
     - 2,048 x 9 + 9 bits = 2,306 bytes, 289 words
     - 64 / 9 bits: 7.09 bytes a cycle

So 8,000 bytes per 1,000 cycles is the ceiling on this traffic, against the goal of 7,960 (0.5% margin, for the
merger's round robin and the input rounds). The engine-level run ``throughput`` takes 8,192 bytes in 8,201
cycles, the 9 extra cycles being the pipeline's fill. The bench's run ``throughput`` measures at the output, over
the rounds in which the tunnels finish their jobs, and reads 7,997 in the sign-off runs of run R06.

The output limits the subsystem only when a job compresses to more than one word per engine cycle. Short jobs
cost more: a 41-byte job uses 48 bytes of input bus (85%), and a 64-byte job at exactly 8/9 needs 9 output words
for its 8 input beats. Incompressible data also costs its engine one end slot per job. Such traffic is outside
the throughput target.

History swap
------------

The swap unit serves one swap at a time. For engine ``e`` leaving tunnel ``A`` and loading tunnel ``B`` it
starts the load (``swap_start`` with B's ``P`` and ``L``), reads B's history from chip memory in one or two AXI
read bursts and writes it into the engine through port A, one 64-bit word a cycle, pacing ``RREADY`` (one 16-byte
beat every two cycles). At the same time it reads A's history out through port B into a free slot of the staging
RAMs. Once A is in the slot it is written back in one or two AXI write bursts, while the engine already runs B.
Tunnel ``T``'s history lives at ``{base[31:20], T[8:0], 11'b0}``, so a block never crosses 4 KB.

Only whole 16-byte blocks that cover the valid range are moved. The first block is ``((P - L) mod 2048) / 16``
and the count is ``min(128, ceil((((P - L) mod 16) + L) / 16))``. Blocks go upward from the block of the
oldest valid byte and wrap from 127 to 0, which takes a second burst. Each block moves once, in the order given
for loads in section Engine, and an empty history moves nothing.

Read-out before load. A and B share one engine RAM, each at its own positions, so A's word ``w`` must be read
before B's word ``w`` is written. The read-out follows B's write order: it starts at B's first word when A holds
that word, else at A's first word, and runs through A's words with wrap. Reads go out one a cycle from the fourth
cycle after the request, and writes start two cycles after the first read at the earliest, so every read of a
word leaves at least two cycles before its write and never in the same cycle. The partition delays
``swap_read`` and ``swap_write`` alike (its read data returns 4 cycles after ``swap_read``). Staging is indexed
by word, so the read-out order does not matter there.

A's write-back is pending from the cycle after the request until the cycle after ``wb_done`` (every BRESP in),
and A is not loaded before that, because AXI does not order a read after a write. Any response other than OKAY
empties that tunnel's history: a failed load gives ``load_error`` and the engine sets ``L := 0``, and a failed
write-back gives ``wb_error`` and the dispatcher sets ``L := 0`` in the tunnel state before the tunnel can load
again. The tunnel's next accepted job carries status 1, and a ring counter counts the failure once per load or
write-back. An empty history is always safe, because every offset then points into the current job.

Swap budget. The swap time is counted from the swap start (the engine idle, B's job arrived and B's chip-memory
copy current) to the first byte of B taken by the engine, and it must be at most 300 cycles. Chip memory is
assumed to give the first read beat within 32 cycles of the address handshake and one beat a cycle after that. For
B and A both full:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - part
     - cycles
     - owner
   * - swap start (job arrival, or the BRESP that makes B's copy current) to request handshake
     - 5
     - dispatcher
   * - request to first AR handshake
     - 3
     - swap unit
   * - first R beat
     - 32
     - chip memory
   * - 127 further beats, one per two cycles (two engine words each)
     - 254
     - engine write rate
   * - last beat to ``load_done``
     - 3
     - swap unit
   * - ``load_done`` to the byte in the engine (drain issued in the ``load_done`` cycle, park RAM, lane
       register, partition input register)
     - 3
     - dispatcher
   * - total
     - 300
     -

The swap unit's share is 292 = 3 + 32 + 254 + 3 cycles from request to ``load_done``, and the dispatcher's
5 + 3. The read-out of a full A ends after 256 + 7 + 4 = 267 cycles, inside the load. Both histories empty give
``load_done`` 4 cycles after the request.

The budget has no margin. ``make check-swap-time`` runs the top's RTL against a chip memory at exactly the assumed
latency and judges nine swaps after the setup loads. At run R06 the eight swaps with both histories full take
300 cycles each and the swap of an empty history 275. One more cycle of chip-memory latency, or of
dispatcher delay, misses the target.

A request with a non-empty A needs a free staging slot (two slots of 2 KB). The slot is freed the cycle after
``wb_done``. A write-back sends one W beat every two cycles, so it keeps pace with loads in steady state, but
after a run of short loads with full outgoing histories a request can wait up to about 270 cycles for a slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 10 12 10

   * - use
     - macro
     - size (um)
     - count
     - area (mm2)
     - slow clock-to-output (ns)
   * - history, even and odd
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - 4 per partition
     - 0.385
     - 5.25
   * - heads
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.6 x 219.8
     - 2 per partition
     - 0.177
     - 6.36
   * - tunnel state
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - 1 in the top
     - 0.150
     - 6.42
   * - descriptors (park)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - 1 in the top
     - 0.093
     - 5.15
   * - swap staging, even and odd
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - 2 in the top
     - 0.301
     - 6.56

That is 0.562 mm2 of SRAM in each partition and 0.545 mm2 in the top. Every SRAM sits behind a wrapper that ties
the bit masks to all ones, ``A_DLY`` and ``B_DLY`` high, and its BIST clock to the functional clock net.

Read margin. A RAM output is taken by a register next to the pins, so the path is the clock-to-output, the
register's setup (about 0.15 ns), the setup uncertainty of 0.24 ns and the 5% late derate on the macro. With the
SRAM clock pins 0.8 ns ahead of the flops (section Clock tree):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - RAM
     - clock-to-output (ns)
     - margin, same clock (ns)
     - margin, early branch (ns)
   * - descriptors
     - 5.15
     - 2.20
     - 3.00
   * - history
     - 5.25
     - 2.10
     - 2.90
   * - heads
     - 6.36
     - 0.93
     - 1.73
   * - tunnel state
     - 6.42
     - 0.87
     - 1.67
   * - staging
     - 6.56
     - 0.72
     - 1.52

These margins rest on the macros' data sheet figures and an assumed register setup, so they are estimates. In
the sign-off runs of run R06 no RAM read failed setup at the slow corner in either level, where the worst setup
slack is +0.496 ns in the partition and +0.650 ns in the top. The margins are why no logic may sit between a RAM
output and its register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - clock
     - period
     - use
   * - ``clk``
     - 8.0 ns
     - core clock; AXI is synchronous to it
   * - ``ring_clk``
     - 40 ns
     - control ring, asynchronous to ``clk``
   * - ``scan_clk_top``, ``scan_clk_p0`` to ``scan_clk_p3``
     - 40 ns
     - test clocks from the chip's test controller, asynchronous to ``clk``

In test (``scan_mode`` high) a clock mux in the top (``lzs_clock_mux``) gives each group its own scan clock: the
top's core and ring flops take ``scan_clk_top``, and both clock pins of partition ``k`` take ``scan_clk_pk``. A
partition sees only ``clk`` and ``ring_clk`` at its pins. Clock gates are ``lzs_clock_gate`` on
sg13g2_slgcp_1, with the test enable on ``scan_en``.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both assert asynchronously and are released
through a two-flop synchronizer (``lzs_reset_sync``) in each level and domain. In test the synchronizers are
bypassed, so the pins drive the resets. A core reset clears the configuration to disabled, discards every
history (every tunnel empty and unsynchronized), clears the resident table, the open-jobs table and the
descriptors, and sweeps the heads (256 cycles) and the tunnel-state RAM (512 cycles). Until the sweep ends and the
ring sets the enable again, no port of the core domain accepts or offers a transfer. A ring reset alone clears
the ring's transport, the ring side of the handshakes, counters and ring-side registers. It changes no
configuration and traffic goes on. The interface document gives what every port does in each case. The source
must resume at a job boundary after a core reset: jobs open at the reset are lost and give no output.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - five scan clocks, rising at 0, 4, 8, 12 and 16 ns (top, p0 to p3)
   * - ``capture``
     - 1
     - 0
     - five scan clocks, all rising at 0 ns
   * - ``mbist``
     - 0
     - 0
     - ``clk``, ``ring_clk``, with the SRAMs' BIST enables high

Test
----

Full scan with 32 chains from the chip's test controller. Chain ``c`` starts at ``scan_in[c]``, runs through its
segment of top flops, a lockup latch (sg13g2_dllrq_1 behind ``lzs_lockup``, transparent while its clock is low),
then segment ``c mod 8`` of partition ``c / 8``, and ends at ``scan_out[c]``. The top shifts 4 to 16 ns before the
partitions, and every staggered edge lies in the first half of the 40 ns period, which a latch transparent on the
low phase covers. The latch is clocked from the top's muxed core clock, so it is timed in every mode. Scan is
inserted after the floorplan and stitched by location after a first global placement.

Chain lengths follow from the flop counts, which the stitching step splits evenly. At run R06 the partition's 8
chains hold 792 to 793 flops and the 32 full chains 1,007 to 1,009 (a top segment of 215 or 216, the lockup
latch and a partition segment), 0.2% apart against the 10% target. One scan load takes about 1,010 shifts, 40 us
at 25 MHz.

MBIST. Each level has one controller (``lzs_mbist``) that runs March C- through the SRAMs' BIST ports at 125 MHz,
twice over every word: through port A with background 0, then through port B (port A for a one-port RAM) with
the alternating background 0x5555. All RAMs of a level run in parallel, which takes 10,268 cycles (82 us). The
top controls every start. The ring's start register is accepted only while the subsystem is disabled and idle
(no job, swap or AXI transfer outstanding), and the top then pulses ``mbist_start`` to its own controller and all
four partitions in one cycle. The SRAMs' functional enables stay low for a cycle on each side of every BIST
enable edge, as the macro's data sheet requires. A core reset during MBIST is the one exception. It stops the
March by clearing the BIST enables at once and discards every RAM's contents, so the wrappers' BIST-edge checks
stand down while the reset is asserted and for two cycles after. After BIST every level runs its core-reset
initialization (partition: heads sweep of each engine; top: tables cleared and the tunnel-state sweep), because
the March pattern overwrites every table. Done and fail flags per SRAM reach ring registers through synchronizers.

Control ring
------------

The ring carries 8 data bits and a frame marker per ``ring_clk`` cycle from ``ring_in_*`` through the top's node
(hop 0) and the nodes of partitions 0 to 3 (hops 1 to 4) to ``ring_out_*``. A frame is four bytes and addresses a
node by hop count, which every node decrements, so the four identical partitions need no strapping. Each node owns
its registers: configuration, MBIST, error counters and status in the top, status, MBIST flags and job counters
in a partition. Configuration lives in core-domain registers, written from the ring by a request and
acknowledge handshake on synchronized bits with the data held stable. The request and result words have no
reset. After a core reset the ring can still take the old result for two ring cycles, and the core answers no
request for 15 cycles. A reset of either side alone therefore never changes a word that the other side may be
taking. Core events cross as 4-bit Gray counts into 16-bit saturating ring counters. The frame and every register
are in the interface document.

Floorplan
---------

The top is a rectangle at 1.25:1. Partitions P0 and P2 sit above a horizontal street and P1 and P3 below it, in
two columns, each turned so that its pin edge faces the street. The street holds the top's logic and four SRAMs:
from west to east the input register, the dispatcher and park with the tunnel-state and descriptor RAMs facing
each other across the dispatcher channel, then the swap unit, and at the east end the two staging RAMs stacked
with a 150 um channel between them for the output merger and the ``out_*`` pins. The job input enters on the west
edge and the output leaves on the east edge. An AXI spine between P0 and P2 carries the AXI bus from the north
edge down to the swap unit, and the channel between P1 and P3 brings ring, scan, clocks and resets up from the
south edge. The edge channels are plain channels, and every plain channel is at most 25 um.

Channels. The street is as tall as the staging stack, 2 x 219.8 + 150 + 2 x 10 um of halo = 610 um. With the
staging RAMs side by side in the street's middle (a 500 um street), they stood in front of partitions 2 and 3's
pins and the top's global route overflowed. The AXI bus is about 380 wires. Metal2 and Metal4 give 140 / 0.48 =
291 vertical tracks each and TopMetal1 about 40 more, so a 140 um spine has about 620 tracks and the bus uses 61%
of them (an 80 um spine had 356 and was too narrow). The test signals need about 100 wires (64 scan data, five
scan clocks, scan controls, 18 ring wires, clocks and resets), which the plan gave a 50 um spine. The partitions
are one netlist and stand in two columns, so the south pair lies under the north pair and the test spine is
140 um as well: a 50 um spine would shift the south row by 45 um and leave edge channels of 70 and 20 um. The
edge channels are 24.5 um.

Partition. The four history RAMs are stacked 250 um off the east edge, engine 0 at the south, each facing its
pins north into a band of logic of its own (about 100 um) that opens to both sides. Each heads RAM sits 20 um off
the west edge at the height of its engine's history, pins up, so the head loop and the history reads stay in
one logic area. Facing pairs of history RAMs overflowed their channel mouths in global routing (587 nets against
374 tracks), which is why every RAM has its own band. The SRAMs block Metal1 to Metal4, Metal5 is the only
signal layer over them, and Metal1 carries signals elsewhere. The 640 pins are on the north edge, between x 19.7
and 633.1 um at run R06, inside the first 740 um, because the tunnel-state and descriptor RAMs close the street
over the rest of partitions 0 and 1's edge.

Sizes. The die is two partitions wide and two high plus the spine, the street and the edge channels, so at
1.25:1 a partition of height ``H`` is ``W = (1.25 (2H + 610 + 49) - 140 - 49) / 2 = 1.25 H + 317.4`` um wide. Its
core must hold the six SRAMs and the cells at 66% after routing, with the cells grown from synthesis by scan
flops, port buffers, the clock tree and repair. The flow solves ``H`` from the synthesized area:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - plan
     - run R06
   * - partition cells (synthesized)
     - 26,000, 0.42 mm2
     - 20,341, 0.444 mm2
   * - growth to routed cells
     - not planned
     - 1.37 (0.609 mm2 routed)
   * - partition core: SRAM + cells x growth / 0.66
     - 1.198 mm2
     - 1.483 mm2
   * - partition outline (um)
     - 1,350 x 900
     - 1,541.16 x 979.02
   * - street (um)
     - 440
     - 610
   * - spines, AXI and test (um)
     - 140 and 50
     - 140 and 140
   * - die (um)
     - 2,850 x 2,280, 6.5 mm2
     - 3,271.32 x 2,617.04, 8.56 mm2
   * - top cells (synthesized)
     - 20,000
     - 37,355
   * - cells in all
     - about 124,000
     - 118,719

The R06 die is 36% over the 6.3 mm2 estimate of the requirements, because the partition's core is 24% larger
than planned once growth after synthesis is counted, and the street grew for the staging RAMs. The routed
partition fills 65.7% of its free core, and the top's routed cells fill 47% of the core left outside the
partitions and SRAMs. These outlines were fixed at the RTL freeze, and the specification's limits hold each
level's die area to them.

Power
-----

The partition grid is Metal5 and TopMetal1: Metal1 rails join TopMetal1 straps (5 um wide at 60 um pitch) by
via stacks, and Metal5 straps cross the SRAMs' Metal4 supply pins. The TopMetal1 straps are the partition's supply
pins, at a pitch that leaves TopMetal1 tracks free between them. The top grid is Metal5, TopMetal1 and TopMetal2.
TopMetal2 runs east to west and joins each partition's TopMetal1 pins. Current from the taps must run north to
south, so the top adds its own TopMetal1 straps between the partitions' pins and keeps at least 20% of TopMetal1
per rail over the partitions. Supply enters at six taps per rail, three on the north edge and three on the south
edge, and these taps are the top's sources in the drop analysis. Each tap is a TopMetal2 stub from its rail's
strap to the die edge, a VDD stub passing through a gap in the outermost strap, which is VSS, so that the chip
reaches every tap on TopMetal2 without crossing the other rail.

IR budget. Static drop must stay within 2% per rail at 1.25 times the functional peak. Drop scales with current,
so that is 2% / 1.25 = 1.6% at the measured peak. The levels' drops add, and the budget is
shared by where the drop arises: the partition is fed all over its area through its TopMetal1 pins and drops
about 0.1% by estimate, while the top carries about 0.3 W from six point taps across half the die on TopMetal1
alone, about 1% by estimate. So the partition gets 0.3% and the top 1.3%. At 1.2 V, 0.3 W is about 0.25 A per
rail, about 42 mA per tap. The shift case is random fill at 25 MHz with the five staggered edges, signed off as a
second configuration of each level with the power mode ``shift`` and the bench's shift run.

The functional peak is a window of the bench's workload run, from 25,600 to 29,696 ns (512 cycles), in which all
eight engines compress random data while the swap unit writes an evicted history back to chip memory. An engine
that loads a history does not compress, so the window holds the write-back half of a swap and no load. Both
levels take their functional power over this window, and the top counts each partition at the partition's own
power over it. The whole run would not do, because start-up, drain and the engines' waits for the one swap unit
bring it down to about 4.8 input bytes a cycle, against about 7 at the peak.

The workload run checks its window at the top's ports, which the RTL and both netlists share. In every
128 cycles of the window, eight tunnels must each deliver at least eight output words, and at least one history
burst must move on AXI. A tunnel keeps its engine until its last output word has left, and a swap takes an
engine for hundreds of cycles, so eight such tunnels are eight compressing engines. The run prints the window's
input rate and its history reads and write-backs. On RTL, and on both netlists in the trial below, the window
takes 3,457 bytes (6.75 a cycle) with one write-back of 94 beats, and the whole run taken as the window fails at
its first 128 cycles.

The functional drops were analysed over the peak window in a trial of the sign-off's power and drop checks on
the layout of run R12, and the shift drops in the sign-off runs of run R10, the release run of 1.1. The partition
has ideal supplies over its TopMetal1 pins, and the top has the six taps per rail as ideal sources, with each
partition drawing its own power. The power is taken at the typical corner from activity without cell delays, so
these figures are estimates. The top's functional power is 275.2 mW, of which the partitions draw 51.9 mW each,
and its shift power 85.9 mW, with 13.0 mW in each partition. That is 229 mA per rail in functional mode, 32 to
44 mA per tap, close to the estimate above. The drops stay inside their shares:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - rail
     - functional
     - shift
     - limit
   * - ``lzs_part``
     - VDD
     - 0.040%
     - 0.018%
     - 0.3%
   * - ``lzs_part``
     - VSS
     - 0.069%
     - 0.008%
     - 0.3%
   * - ``lzs_top``
     - VDD
     - 0.66%
     - 0.20%
     - 1.3%
   * - ``lzs_top``
     - VSS
     - 0.83%
     - 0.27%
     - 1.3%

Summed over both levels the worst rail (VSS) drops 0.90% at the measured peak, which is 1.12% at 1.25 times it,
against the 2% limit. The current of each tap, and what this leaves to the chip's grid, are in the integration
notes. The supply grids' currents stay within the technology LEF's DC current density at both levels
(``make check-em``); the integration notes give the worst ratios.

Clock tree
----------

At the slow corner the SRAMs need up to 0.98 ns of hold on their inputs, and their outputs leave under 1 ns of the
period. The SRAM clock pins therefore hang on an early branch, about 0.8 ns ahead of the flops at the slow corner.
The early clock moves the RAM's capture ahead of the flops' launch, which covers most of the hold, and moves the
RAM's output earlier, which adds 0.8 ns to every read margin above. Without it about 280 functional and 280 BIST
inputs per partition need a delay cell each, about 10,800 um2 against a hold-buffer budget of about 8,400 um2.
The budget is 2% of each level's cell area, about 8,400 um2 in the partition and 6,600 um2 in the top at their
planned sizes, and one delay cell is about 19 um2. With the early branch, the hold-buffer area at run R06 is
0.68% of the cell area in the partition and 1.22% in the top. The top drives each partition's ``clk`` pin early by
the insertion delay in the partition's timing view, so that the partition's flops line up with the top's. Its
tap lies on the ``clk`` port's own tree, ahead of the core clock mux, so that in test only ``scan_clk_pk``
reaches the pin. The core and ring clock muxes, the roots of the top's two trees, stand at the centre of their
flops.

Sign-off plan
-------------

Two levels, ``lzs_part`` and ``lzs_top``, each with its sign-off configuration that includes the locked limits,
in modes ``func``, ``shift``, ``capture`` and ``mbist``, at the slow corner (1.08 V, 125 C) with 5% OCV and at the
fast corner for hold. A second configuration of each level signs off the shift-mode power and IR drop, with the
bench's shift run as its activity and the core clocked at the 40 ns shift period. The partition is tested where
it stands, by the top's testbench. A short bench of the partition alone (``lzs_part_tb``) adds core resets at the
partition's own pins, with commands offered while the reset is held, which the top never sends. Its run counts
for the mutant and coverage checks but not at a release. ``make signoff`` rebuilds both levels, runs all four
configurations and then the project's own checks on the routed levels, and builds the hand-off views.

``make ci`` runs on every landing: the sign-off checks of lock, design, bench, coverage and mutants at both
levels, the engine-level and unit benches, the flow of both levels at full size to GDS with the floorplan check
and early sign-off on the placed database, the router's violations and the final slack, the sign-off checks of
macros, supply grid and routing on each routed level, the hand-off views, the project's own checks below with
each on its bad input (``make checks-bad``), and the equivalence of each level's final netlist with the RTL.

.. list-table:: The project's own checks
   :header-rows: 1
   :widths: 28 34 38

   * - target
     - check (make target)
     - state at run R10
   * - scan shift through every chain
     - shift simulation of the stitched final netlists (``check-scan-part``, ``check-scan-top``)
     - passes: 8 chains of the partition and 32 of the top
   * - scan capture through every chain
     - load, one capture pulse on all five scan clocks and unload of the routed netlists, each bit against
       its flop's functional input (``check-capture-part``, ``check-capture-top``)
     - passes: 6,339 bits of the partition and 32,264 of the top
   * - no unknown control output after reset
     - four-state reset simulation of RTL and synthesized netlists (``check-reset-part``, ``check-reset-top``)
     - passes
   * - 32 chains within 10%
     - chain-length check of the definitions (``check-chain-lengths``)
     - passes: 1,007 to 1,009 flops
   * - utilization, channels, keep-outs, pin sides, macro orientation, chains, layers
     - floorplan check of each placed level and of the routed levels (``check-floorplan-part``,
       ``check-floorplan-top``, ``check-floorplan-final``)
     - passes: partition utilization 65.7% after routing at run R13; widest plain channel 24.7 um
   * - hold buffers under 2% of cell area per level
     - hold-buffer area of each routed level (``check-hold-area``)
     - passes at run R15: partition 0.80%, top 1.51%
   * - timing across the hierarchy
     - flat timing of both routed netlists with each instance's SPEF, every mode, slow and fast
       (``check-flat-timing``)
     - passes at run R15: worst setup +0.450 ns (``func``, slow) and worst hold +0.044 ns (``capture``,
       fast) on register paths; ``scan_en`` in capture at 32,687 endpoints, its tree at most 4.41 ns against a
       budget of 5 ns
   * - supply current within the technology's DC current density
     - every supply wire and via array of both levels' drop runs, functional at 1.25 times
       (``check-em``)
     - passes: worst 0.21 of the limit in the partition and 0.42 in the top
   * - 13-cycle latency, one-cycle head loop, one byte a cycle
     - engine-level runs ``latency``, ``head_loop`` and ``throughput`` (``make engine-check``)
     - pass
   * - 300-cycle swap
     - swap-time harness on the top's RTL (``check-swap-time``)
     - passes at exactly 300 (section History swap)
   * - throughput on 2,048-byte jobs
     - bench run ``throughput``, figure ``bytes_per_kcycle``
     - passes at 7,997 (section Throughput)
   * - protocol ownership, order, data, deadlock
     - protocol models (``make model``), outside CI
     - pass (section Protocol models)

The sign-off results of both levels are kept with the run records. At run R12, the release run of version 1.2
at commit 7d30200, both levels signed off (SIGNOFF PASS in all four configurations). At run R14, after the
repair of four RTL faults, both levels signed off again in all four configurations, and two of the project's
own checks failed, the top's hold-buffer area and the hand-off timing check. At run R15, with the top's clock
roots at the centre of their flops and the partitions' clock taps on the ``clk`` port's tree, both levels signed
off in all four configurations and every one of the project's own checks passed.

Protocol models
---------------

Tunnel ownership, the write-back order and the dispatcher's read-modify-write of tunnel state were model-checked
in Murphi before the dispatcher and swap RTL was written (``model/murphi``, run by ``make model``). Each model must
finish within 5 minutes, so both run at the smallest size where requests collide: two engines and three tunnels.
Each fix below is a constant in its model, and setting it false brings back the failing case.

The message model (``lzs_messages.m``) has the source, the dispatcher, the engines, the swap unit, the output
merger and chip memory exchanging dispatch, swap, read-out, load, write-back, RRESP and BRESP, ``load_done``,
``wb_done``, ``job_left`` and core reset. A message that its receiver does not expect in its state is an error.
Histories have two words, each copy of a word carries its owner and whether it is the latest, and chip memory
does not order a read after a write. Size: 5 jobs, one sequence error, one job beyond the open-job limit, one AXI
error (R or B) and one core reset per run. It explores 2,765,955 states in 73 s with no error. It leaves out
timing (the pipeline model takes that up), partly valid histories (a history is empty or full), lane and token
credits, more than one AXI error or reset per run, MBIST and the ring.

The pipeline model (``lzs_pipeline.m``) is the dispatcher cycle by cycle: input register and skid, open-jobs
table, fast path with its sequence check against the resident row, descriptors in age order with same-tunnel
blockers, the sequencer with the tunnel-state RAM's read, compare and write, the swap handshake and its settle
cycle, reservation, drain, the direct-record register, ``load_done``, ``wb_done``, the write-back flags and
``job_left``. Each rule is one clock cycle, and the sequencer reads the registers as they were at the start of the
cycle, so it meets the fast path on one row as the RTL does. It runs twice: 3 jobs with one sequence error, one
job beyond the limit, one AXI error and one core reset (1,768,510 states, 55 s), and 4 jobs without errors or
reset (1,299,328 states, 45 s). To finish in time it leaves out lane and token credits (an engine takes a beat in
the cycle it is sent), the descriptor RAM's drain pipe (one parked beat drains a cycle), more than one
environment event per cycle (``load_done`` and ``wb_done`` never coincide), MBIST, and starvation, which needs
five jobs and is checked in the message model.

The pipeline model describes the dispatcher as it was first written. Four later changes are not in it: the
fused check and swap of a job of a non-resident tunnel, the pass-through of a caught-up job's beats, the
drain's priority over new parked beats, and the exchange of head and skid while the input is closed. The bench
runs cover them, but no model has checked them.

Both models check that a tunnel is resident in at most one engine and never with its write-back pending, that
every job runs on the latest copy of its history or on an empty one after an error or reset, that status 1 goes
on exactly the right job, per-tunnel output order with records, and freedom from deadlock (the message model also
checks that every state can drain). The pipeline model also checks every sequence verdict against the rule
applied in arrival order, and that an engine holds jobs of its own tunnel only.

.. list-table:: Counterexamples and the decisions they forced
   :header-rows: 1
   :widths: 18 47 35

   * - model, fix
     - failing case without the fix
     - decision
   * - messages, ``FIX_READOUT_ORDER``
     - A's oldest word is 0 and B's is 1. The first swap step reads A's word 0 and writes B's first word into word
       1 before A's word 1 is read, so A is written back with B's bytes.
     - The read-out follows the load's word order.
   * - messages, ``FIX_WB_PENDING``
     - A leaves an engine, its next job arrives and another engine is idle: A is loaded while its write-back is
       pending, and the read may return the older copy.
     - No load of a tunnel whose write-back is pending or whose write-back error is queued.
   * - messages, ``FIX_RECORD_PARK``
     - Job k of a non-resident tunnel is parked and job k+1 has a sequence error: its record goes straight out and
       leaves first.
     - A record is placed like a job of its tunnel (section Job flow).
   * - messages, ``FIX_DIRECT_FIRST``
     - A direct record waits for ``out_ready``; the tunnel's next job is loaded, compressed and wins the round
       robin.
     - The merger sends a held record ahead of every engine word.
   * - messages, ``FIX_VICTIM``
     - Two resident tunnels keep sending jobs, each down its lane, so no engine goes idle and a third tunnel's
       job waits for ever.
     - The oldest waiting job reserves the least recently used engine.
   * - pipeline, ``FIX_PARKED_BLOCKS_FAST``
     - Job k of tunnel T is parked; T is loaded for it, and job k+1 arrives just after ``load_done`` and takes the
       fast path before k's beats drain, or is checked against a row that k's check has not yet updated.
     - A tunnel with any descriptor sends its later jobs to the park.
   * - pipeline, ``FIX_ENGINE_CLAIM``
     - The fast path sends A's next job down idle engine n's lane in the cycle the sequencer, reading n as idle,
       binds n to B: A's job sits in an engine loading B.
     - The engine that the cycle-1 beat targets is excluded from the sequencer's choice in that cycle.
   * - pipeline, ``FIX_SETTLE``
     - A is evicted, its write-back flag is visible two cycles after the handshake, and in the cycle between the
       sequencer swaps A's next job onto another idle engine.
     - The sequencer waits one cycle after the handshake before its next operation.

Each counterexample is a case of the top-level testbench (runs ``swap`` and ``sequence``), listed in the design
review.

Design review
=============

Before any design work the plan was reviewed against the requirements by reviewers who had no part in it. They
worked concrete cases through it and reported only faults they could show. The plan was then fixed. Findings
DR-01 to DR-19 come from the first review of the plan, and DR-20 to DR-25 from a second reading of the plan
and the requirements, in which nothing was run. Bench runs are those of the top-level testbench (``make bench-top``),
engine-level runs those of ``make engine-check``, and the protocol models run with ``make model``. Layout runs
are those of the runs table, and sign-off checks are named as the sign-off command reports them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A job for a tunnel that is not resident held ``in_ready`` low for its whole swap, about 300 cycles. The
       resident engines ran dry after their input buffers, so with one swap every 1,000 cycles a resident tunnel
       got 0.83 byte a cycle, and with nine tunnels in rotation 0.39.
     - serious
     - Beats of jobs that wait for an engine are parked in the descriptor RAM (256 beats), so beats of resident
       tunnels pass them.
     - bench ``swap``: seven resident tunnels keep at least 0.95 byte a cycle each while an eighth job swaps in
   * - DR-02
     - A tunnel sent 200 bytes, was evicted, reloaded and sent the same 200 bytes. The reload had advanced the
       generation, so no head pointed into the loaded history and the second job came out as 200 literals: the
       swap made compression forget.
     - serious
     - Heads are rebuilt as the history loads, two a cycle (positions 8w and 8w+4 of each word) in arrival
       order. The one load in 31 that sweeps skips it.
     - bench ``swap`` (bit-exact, at least one match into the loaded history); engine-level ``rebuild`` and
       ``seam`` (full histories whose newest byte starts a word)
   * - DR-03
     - MBIST started over live traffic switched the BIST enables during accesses, against the macro's data sheet,
       and left tunnel state and heads that the resident table still trusted, so later jobs were rejected or
       matched against zeros.
     - serious
     - A start is accepted only while disabled and idle. Enables stay low a cycle around each BIST enable edge.
       MBIST ends with the core-reset initialization.
     - bench ``ring_mbist``: a start during traffic is refused, MBIST while idle, traffic again from empty
       histories
   * - DR-04
     - With the history written three words behind, port A wrote word m-3 while port B read it for byte m. The
       macro has no same-address conflict handling, so offsets of 4 to 6 read undefined bytes in silicon, while
       the kit's model returns the old word and every simulation passed.
     - serious
     - Every byte of the word that port A writes in a cycle comes from the recent-byte register. The history
       wrapper asserts that port B never reads the word port A writes.
     - wrapper assertion in every run; bench ``directed`` (repeat periods 1 to 12 at every alignment)
   * - DR-05
     - For a one-beat job ``ABCDEFGH`` byte ``k`` reached the token register at cycle 11 + k, so bytes 3 to 7
       missed the 13-cycle latency. No pipeline with two registered RAM reads can take eight bytes faster.
     - serious
     - Each byte is counted from its beat's acceptance plus ``k``, when it would enter without contention. The
       packer is outside the count.
     - engine-level ``latency`` (every byte measured, 11 cycles)
   * - DR-06
     - 64-byte jobs at exactly 8/9 needed 9 output words for 8 input beats (end marker and padding), and 41-byte
       jobs used 48 bytes of input bus, so the throughput run could fail on framing alone.
     - minor
     - Throughput is measured on 2,048-byte jobs that compress, framing included, to 8/9 or less; the
       specification derives the bounds.
     - bench ``throughput`` (figure ``bytes_per_kcycle``)
   * - DR-07
     - The four partitions are one netlist, so a ring frame meant for partition 2 was decoded alike by all four.
     - minor
     - Nodes are addressed by hop count.
     - bench ``ring_mbist`` (each partition's identity, scratch and job counters by hop)
   * - DR-08
     - A sequence error on a resident tunnel made the top send a record at once, about 1,300 cycles ahead of the
       tunnel's earlier 1,500-byte job.
     - minor
     - The record goes down the tunnel's lane as a zero-length job when the tunnel is resident.
     - bench ``sequence`` (error behind a long resident job)
   * - DR-09
     - After ``rst_n`` alone every tunnel's next sequence number was cleared while the source kept counting, and
       since a rejection left the number unchanged, every later job of all 512 tunnels was rejected. One dropped
       number did the same to one tunnel.
     - serious
     - After a core reset every tunnel is unsynchronized and its first job sets the number. A gap rejects that
       job only and resynchronizes to its number plus one.
     - bench ``resets`` (``rst_n`` alone in mid-traffic, numbering continued); bench ``sequence`` (dropped
       number)
   * - DR-10
     - The history base set over the ring returned to 0 on a ring reset alone (or on a core reset alone, in the
       core's copy), and the next eviction wrote 2 KB into memory the block does not own.
     - serious
     - Configuration lives in core-domain registers. A core reset clears it to disabled, and no input or AXI
       transfer happens until the ring enables again; a ring reset alone changes no configuration.
     - bench ``resets`` (ring reset alone with AXI addresses checked; core reset alone, then no AXI until
       enabled)
   * - DR-11
     - A write-back answered SLVERR was taken as done, and the next load read an older copy, giving offsets into
       bytes the peer never had: silent corruption.
     - serious
     - Any response other than OKAY empties that tunnel's history, its next job carries the history-reset status,
       and a ring counter counts it.
     - bench ``axi_errors`` (SLVERR and DECERR on R and on B); message model
   * - DR-12
     - Eight open jobs held all engines and the first beat of a ninth waited for an idle engine while the
       remaining beats of the eight queued behind it: the subsystem hung.
     - serious
     - The top enforces the input rules: a first beat that would open a second job of a tunnel, or more jobs than
       engines, is rejected.
     - bench ``sequence`` (ninth open job, second open job of one tunnel)
   * - DR-13
     - Positions are 11 bits, so a head written 2,053 bytes earlier aliased to offset 5.
     - minor
     - None needed: the candidate lies inside valid history and is checked byte by byte, and the reference model
       aliases the same way.
     - bench ``directed`` (a 4,306-byte job that repeats a 2,053-byte block); engine-level ``long``
   * - DR-14
     - A lockup latch clocked from the ``scan_clk_top`` pin had no clock in ``func`` and ``mbist``, which left an
       unconstrained endpoint.
     - minor
     - The latch is clocked from the top's muxed core clock.
     - early sign-off of the top at run R03 (``make early-top``), whose constrained check passes in every
       mode, and the top's whole sign-off run at run R06, whose constrained and slack checks time the
       latches in every mode
   * - DR-15
     - 1,400 + 80 + 1,400 um exceeded the 2,810 um die, and no 1.2 mm2 partition shape fitted beside a 480 um
       street.
     - serious
     - The outline follows from its parts. The flow solves the partition's outline from its cell area and the
       die's 1.25:1 aspect (specification, section Floorplan).
     - run R03 (die at 1.25:1) and the floorplan check of both placed levels (``make check-floorplan-part``,
       ``make check-floorplan-top``)
   * - DR-16
     - At the slow corner the SRAM inputs need 0.85 to 0.98 ns of hold. About 280 functional and as many BIST
       inputs per partition, one delay cell each, came to about 10,800 um2 against the 2% limit of about 8,400.
     - serious
     - SRAM clock pins on an early branch about 0.8 ns ahead at the slow corner, and each partition's ``clk``
       driven early by its insertion delay. This also widens the SRAM read margin.
     - ``make check-hold-area`` on the routed levels of run R07, with hold repaired at the fast corner in
       every mode: the partition at 0.96% of its cell area and the top at 1.22%, both under the 2% limit
   * - DR-17
     - 128-bit AXI4 needs about 380 wires, and an 80 um spine offers about 356 vertical tracks at full use.
     - serious
     - The AXI spine is about 140 um wide (about 620 tracks).
     - global route of the top at run R06, with no overflow and no router violation after detailed
       routing, once the spines were kept free of logic
   * - DR-18
     - Shift-mode IR drop had no measurement in the plan.
     - minor
     - A second sign-off configuration of each level sets the power mode to ``shift`` with the bench's shift run
       as its activity; the scan ports are in the RTL, so the bench drives them.
     - sign-off of the shift configurations of both levels at run R06 (``power`` and ``ir`` in
       ``lzs_part_shift`` and ``lzs_top_shift``), with bench ``shift`` as their activity
   * - DR-19
     - The partition is fed through its TopMetal1 pins over its whole area and drops about 0.1%, while the top
       carries about 0.3 W from six point taps on TopMetal1 alone and drops about 1%. An even 0.8/0.8 split put the
       budget in the wrong level.
     - minor
     - 0.3% in the partition and 1.3% in the top (1.6% at the measured peak is 2% at 1.25 times it). The top
       keeps at least 20% of TopMetal1 per rail over the partitions.
     - sign-off ``ir`` over the peak window of bench ``workload``, in a trial on the layout of run R12: the
       partition drops 0.069% and the top, fed at its six taps, 0.66% on VDD and 0.83% on VSS (0.20% and 0.27% in
       shift at run R10)
   * - DR-20
     - A swap reads tunnel A out and loads tunnel B in one engine RAM. When A's oldest word is 0 and B's is 1, the
       first step reads A's word 0 and writes B's first beat into word 1 before A's word 1 is read, so A is
       written back with B's bytes.
     - serious
     - The read-out follows the load's word order, at least two cycles ahead of each write.
     - bench ``swap`` (A at P 1000 out, B at P 8 in, A's next job through its whole history); engine-level
       ``exchange``; message model ``FIX_READOUT_ORDER``
   * - DR-21
     - A job waits for an engine while eight resident tunnels keep sending jobs down their lanes. No engine ever
       goes idle, so the waiting job starves.
     - serious
     - As soon as the oldest parked job waits for a swap, the least recently used engine is reserved: its
       tunnel's new jobs are parked behind, so it empties.
     - bench ``swap`` (waiting job behind eight busy tunnels leaves before their input ends); message model
       ``FIX_VICTIM``
   * - DR-22
     - Job k of a tunnel that is not resident is parked, and job k+1 has a sequence error. Its record goes
       straight to the output and leaves before job k.
     - serious
     - A record is placed like a job of its tunnel: parked behind its jobs when any is parked, and a held direct
       record is sent ahead of every engine word.
     - bench ``sequence`` (error behind a parked job, direct record held at the output); message model
       ``FIX_RECORD_PARK`` and ``FIX_DIRECT_FIRST``
   * - DR-23
     - MBIST started in one partition overwrote its histories and heads, while the top's resident table still
       pointed at them, so later jobs ran on destroyed histories.
     - serious
     - The top controls every MBIST start, pulses all five levels at once, and every level runs its core-reset
       initialization afterwards.
     - bench ``ring_mbist``
   * - DR-24
     - One history read port cannot both extend a match and check each byte's candidate, so an engine loses a
       cycle on every match start and misses one byte a cycle.
     - serious
     - Port B reads the candidates of every byte; words for match extension are prefetched through port A in its
       cycles without a write, and near offsets come from the recent-byte register.
     - engine-level ``head_loop`` and ``throughput`` (one byte a cycle); bench ``throughput``
   * - DR-25
     - The heads rebuild writes positions 8w and 8w+4 in one cycle through both ports, and when both hash alike
       both ports write one heads address, which the macro leaves undefined. The output stays decodable, since
       every candidate is checked, but it no longer matches the reference model.
     - minor
     - When both positions hash alike, the 8w write is suppressed and only 8w+4 is written.
     - engine-level ``rebuild`` (suppressed writes compared with the model); wrapper assertion on two writes to
       one address

Gate-level runs of the top and the partition's mutant score
===========================================================

These runs come after R06 and change no layout. The synthesized netlists of both levels are byte-identical to
R06's, and the routed databases are R06's. They answer two open items of R06: the top's gate-level runs, which
failed from every random start, and the partition's mutant score of 25 of 30 against a bar of 26.

Gate-level runs of the top
--------------------------

The top's gate-level runs simulate the partitions as RTL, so the SRAM wrappers' assertions run there. From a
random start they fired at the first clock edge, before the engine's reset had acted::

    FAIL  gatesim      0 of 18: lzs_sram_2p_256x32.sv:86, bist_edge, at 4 ns (u_part1, engine 0,
                       u_history_even), from seed1, seed2 and seed3; the all-ones start passes

The bench asserts both resets at 1 ns, but ``$past`` at the first edge returns whatever the random start left,
and the wrappers had no reset with which to wait. Each wrapper now takes its owner's core reset, which only the
assertions read, and arms its checks at the first clock edge after the reset has been seen asserted and then
released (commit 5abea9f). Later resets do not disarm them. Synthesis of both levels from the changed RTL gave
netlists byte-identical to R06's (sha256 2e57335303d4 for the partition, 80b79712467f for the top).

The qualifier is tried on a bad input by ``make check-sram-rules-bad``, part of ``make checks-bad``. It runs the
top bench's ``ring_mbist`` run in the simulator from a random start, on a copy of the MBIST controller that
starts its March in the cycle the BIST enable rises. The run stops after reset, in the first BIST session::

    ERROR: rtl/lzs_sram_1p_256x64.sv:60: lzs_tb.dut.u_park.u_ram.bist_edge_after: memory enabled in the
           cycle after a BIST enable edge
           Time: 82212000
    PASS sram_rules_bad: the wrappers' assertions failed the bad input after reset (exit 1)

The unchanged RTL passes the same run from the same start. The wrapper's unit bench (``make unit-check``) adds a
case that breaks every rule before the first reset, which must pass, and one that breaks the BIST-edge rule
during a later reset, which must fail.

Mutants of the partition
------------------------

No run of the partition's bench had set an MBIST fail flag, so the clear of a flag on a restart from the done
state survived (``rtl/lzs_mbist.sv:238``, ``state == STATE_DONE`` read as ``STATE_INIT``). The draw mutates the
clear of flag 5 alone, the heads RAM of engine 1. The bench has a tenth run, ``test=mbist_fault``, whose model of
that RAM (``tb/models/sram_2p_512x16_stuck.v``, named as the heads RAM's model in both partition configurations)
holds bit 5 of word 42 at 1 in partition 0 until its first BIST session ends. The run checks through the ring
that this SRAM's flag, and no other, is set in the partition (MBIST_FAIL 0x20) and in the top (flag 9), that a
second start clears every flag while it runs, as the interface document states, and that the repaired RAM then
passes and traffic compresses. It takes about 2 s, and the ten runs 21.6 s. With the clear mutated, it fails with::

    ERROR at cycle 12832: partition at hop 1 status 00000014 while the second memory BIST runs

A first try put the stuck cell in the odd history RAM of engine 1 (flag 4). A copy of the controller with the
clear changed for every flag failed that run, but the drawn mutant touches flag 5 only, so the mutant check at
commit 2dfe302 still gave 25 of 30. The shift configuration runs the same bench and draw and gives the same
figures as the functional one below.

================================================  ==========  ==========
figure                                            R06         this run
================================================  ==========  ==========
top gate-level runs, ``lzs_top``                  0 of 18     18 of 18
top gate-level runs, ``lzs_top-shift``            0 of 18     18 of 18
partition gate-level runs, ``lzs_part``           18 of 18    20 of 20
partition gate-level runs, ``lzs_part-shift``     18 of 18    20 of 20
partition bench runs                              9           10
mutants caught, all modules                       25 of 30    26 of 30
mutants caught, control logic                     19 of 20    19 of 20
================================================  ==========  ==========

The runs: ``signoff run signoff/lzs_top.toml --only gatesim`` (build/so-top-gatesim), the same for
``signoff/lzs_top_shift.toml`` (build/so-top-shift-gatesim), ``signoff run signoff/lzs_part.toml --only gatesim``
(build/so-part-gatesim), the same for ``signoff/lzs_part_shift.toml`` (build/so-part-shift-gatesim), and
``--only bench,mutants`` of both partition configurations (build/so-part-mut,
build/so-part-shift-mut). The top's mutant check on the changed RTL (build/so-top-mut) gives R06's 28 of 30 and
18 of 20, and its bench passes 18 of 18 items (build/so-top-bench).

The other four survivors
------------------------

None of them changes a port of the top in any run the bench can make, and the bench may not reach inside the
design. RTL assertions inside the partition do not help either, because the mutant check rebuilds the
partition without its assertions.

* The core reset synchronizer's test bypass stuck on (``rtl/lzs_reset_sync.sv:19``). In functional mode the
  partition then leaves reset asynchronously, two clock edges before the top. The partition's first output after
  a reset answers a job or a swap, and the top sends neither for 512 cycles, while the heads are swept. The
  partition's status snapshots reach the ring every six ring cycles, far too coarse for two clock edges.
* The heads port-B enable left ungated during BIST (``rtl/lzs_engine.sv:860``). The top starts MBIST only while
  every engine is idle and not sweeping, so nothing asks for port B during BIST, and the macro takes its BIST
  port then in any case. The documents require quiet enables only for a cycle around each BIST enable edge,
  which the wrappers check.
* The lost resets of ``u_prefetch.flight_1`` and ``compare_closes``. The core clock runs during every functional
  reset, so both registers take their cleared inputs at the first edge. Only a capture-mode reset, with the
  scan clocks still, keeps a stale value, and the capture edges that release it clear both before any use.

The partition's resets at its own pins
--------------------------------------

The RTL changes after these runs (the output merger's packed slot pointers and the SRAM wrappers' reset input)
moved the draw. It holds one new survivor, and the CI clone's mutant check at 0afb4f5 fell back to 25 of 30::

    23,all,survived,,rtl/lzs_engine.sv:386: g_engine[1].u_engine.fetch_position is never reset

``fetch_position`` takes ``loop_position`` at every edge and feeds only ``compare_position``. That register reaches
the history write enable and the recent-byte register's enables only through ``byte_slot``, which needs
``compare_valid``, and otherwise sets ``word_number``, which reaches a history RAM's address only while a word is
written. Every reset clears the stage valid flags at once. In a functional reset the clock runs, so the mutant's
register takes the cleared ``loop_position`` at the first edge, before the synchronizer lets go. In a capture-mode
reset with the scan clocks still, the stale value reaches ``compare_position`` at the first capture edge, in a cycle
in which ``compare_valid`` is 0, and is gone an edge later. All that is left is the write data on a history RAM's
port A while that port writes nothing, so no port of either level can show it. The sign-off's proof that sets such
a mutant aside was cut off by its time limit in the CI clone and finished in our run::

    Property proved.  Time =     9.39 sec
    23,all,set aside,,rtl/lzs_engine.sv:386: g_engine[1].u_engine.fetch_position is never reset

Survivor 102 of the control draw (101 in our runs), the lost reset of ``word_write`` in engine 0
(``rtl/lzs_engine.sv:689``), is of the same kind. With the clock running it clears in reset, because ``byte_slot``
is 0 there. Only a capture-mode reset that falls in the cycle of a word write keeps it set, and the first capture edge then writes the recent-byte
register's first four bytes into word 0 of the even history RAM. After a core reset every history is empty,
candidates reach only valid history, and the read-out takes the open word from the recent-byte register, so that
word is written again before anything reads it. Copies of the RTL with either reset removed in every engine pass
the new run below, as the drawn mutants pass every run of the top's bench.

The one survivor that a port can show is the core reset synchronizer's test bypass stuck on
(``rtl/lzs_reset_sync.sv:19``). The top sends a partition nothing for 512 cycles after a reset, so only the
partition's own pins show it. The interface document's section Resets says that a partition ignores its lane,
swap and MBIST inputs while its synchronizer holds the reset, until the second rising edge after the pin rises,
and its port tables give every output's value in reset. We added a bench of the partition alone
(``tb/lzs_part_tb.sv``, run ``test=resets``), listed as an extra bench in both partition configurations. It resets
the core at start-up and in the middle of a 1,200-byte job on both engines, at an odd phase of the clock. From the
fall of the pin through the first rising edge after it rises, it offers a one-beat job on each lane and a history
read. It checks that every core output holds its reset value until the synchronizer lets go, that no lane credit,
token word or read data leaves the partition in the 300 cycles after the reset, and that jobs on freshly loaded
empty histories then give exactly the reference model's words. The run takes 1,200 cycles, well under a second.
With the bypass stuck on, the partition takes the read and the beats, and the run fails at once::

    ERROR at cycle 11: not at the reset value while the core is in reset: tok_fields
    ERROR at cycle 14: output after a core reset with no work sent: job_credit 00 tok_valid 00 swap_read_valid 1

``make check-part-reset-bad`` repeats this on a copy of the partition with the bypass tied on, as part of
``make checks-bad``. The unchanged partition passes the run in the simulator and in Verilator.

==============================  ===================  ====================  ====================
figure                          CI clone, 0afb4f5    ``lzs_part``          ``lzs_part-shift``
==============================  ===================  ====================  ====================
mutants caught, all modules     25 of 30             27 of 30              26 of 30
of them by the top's bench      25 of 30             26 of 30              25 of 30
mutants caught, control logic   19 of 20             19 of 20              19 of 20
survivors, all modules          6, 16, 19, 21, 23    6, 19, 21             6, 19, 21, 23
line and branch coverage        99.9%, 99.5%         99.9%, 99.5%          99.9%, 99.5%
==============================  ===================  ====================  ====================

The runs: ``signoff run signoff/lzs_part.toml --only lock,design,bench,coverage,mutants`` (build/so-part-mut) and
the same for ``signoff/lzs_part_shift.toml`` (build/so-part-shift-mut). Both draw the same mutants. In the first
the proof set mutant 23 aside and its replacement was caught, and in the second the proof ran out of time again.
Both runs end SIGNOFF FAIL only because the pending rows ``lzs_part:mutants`` and ``lzs_part-shift:mutants`` no
longer cover a failure.

An extra bench does not count at a release, where the top's bench alone binds. That gives 26 of 30 only when the
proof sets mutant 23 aside. It needed 9.4 s of its own time in build/so-part-mut, and in the CI clone and the
shift run the 15 s CPU limit stopped it first. Otherwise the release score is 25 of 30, and no test of the top
can raise it, because 23 changes no port.

Not run
-------

Only the design, bench, coverage, gate-level and mutant checks were run, and the top's coverage was not. No whole
sign-off run of either level was made on the changed RTL, so the top's ``levels`` item stays open until the
partition passes a whole run.

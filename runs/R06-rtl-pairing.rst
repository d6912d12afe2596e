R06: the output merger in the RTL check
=======================================

Run R06 signed off the top's ``rtl`` check with the output merger listed under ``[[retimed]]``, so the
merger's registers rested on the check's random runs and not on its proof. Nothing in the merger is retimed.
These runs find why its registers did not pair with the RTL, and take the entry out. All of them were made on
R06's routed top and its synthesized netlist, which this change leaves as they were.

Cause
-----

With the entry removed from ``signoff/lzs_top.toml``, the check alone (``--only rtl``, build/so-top-eq)
fails::

    FAIL  rtl          5 of 6 items passed, 355 s
            fail registers: 1699 of 6942 registers' next states differ from the RTL: u_out_merge.buffer[0][0],
            u_out_merge.buffer[0][100], u_out_merge.buffer[0][101], u_out_merge.buffer[0][102],
            u_out_merge.buffer[0][103] and 1694 more

The 1,699 registers are the merger's buffers (8 x 198), the output word (99), and the slot pointers
``write_slot`` and ``read_slot`` (8 each). The names did pair, but two of them paired the wrong registers.
The slot pointers were unpacked arrays of single bits. The check's RTL reader flattens such an array into one
vector with element 0 at the top, so its ``write_slot[7]`` is engine 0's pointer, while synthesis names
engine 0's pointer ``write_slot[0]``. Every buffer bit and the output word then appeared to follow another
engine's pointer. The buffers themselves are named alike by both, with slot 0 in bits 197 to 99.

Fix
---

The two pointers are now packed vectors (``logic [NUM_ENGINES-1:0][SLOT_W-1:0]``), which both readers
number from engine 0 at bit 0. Synthesis of both levels gives netlists byte-identical to R06's (sha256
80b79712 for the top and 2e573353 for the partition, as in the R06 sign-off reports), so no layout stage is
rebuilt. The ``[[retimed]]`` entry is gone from both top configurations.

We also tried two ways of naming the arrays in synthesis instead, on placed trial netlists. Numbering every
unpacked array bit by its place in the whole array passed the check, but left 8 bits of the AXI address FIFOs
(``u_swap.u_ar.entry[8]`` to ``[11]`` and the same in ``u_aw``) undecided and resting on random runs. It also
renamed registers all over the top (37,262 cells instead of 37,355), which would have needed a new layout
(build/so-trial-registers). The other naming of synthesis, which joins rows of arrays as the open flow's reader does, failed on 314
registers and two outputs (build/so-trial-bits). Neither was kept.

Results
-------

=====================================  ==========================  ==========================
figure                                 R06, with ``[[retimed]]``   after the change, no entry
=====================================  ==========================  ==========================
``rtl``, functional configuration      pass, merger on random      6,942 of 6,942 registers
                                       runs                        proved (build/so-top-rtl)
``rtl``, shift configuration           pass, merger on random      6,942 of 6,942 registers
                                       runs                        proved (build/so-top-shift-rtl)
synthesized cells, top                 37,355                      37,355 (same netlist)
synthesized cells, partition           20,341                      20,341 (same netlist)
synthesis slack estimate, top          +0.06 ns                    +0.06 ns
equivalence run of the top, final      proved                      proved in 17 s
equivalence run of the partition       proved                      proved in 14 s
bench, top                             18 of 18                    18 of 18 (build/so-top-bench)
coverage, top (lines and branches)     99.9% and 99.1%             99.9% and 99.1%
                                                                   (build/so-top-mutants)
mutants, top                           28 of 30 and 18 of 20       28 of 30 and 17 of 20
                                                                   (build/so-top-mutants)
=====================================  ==========================  ==========================

The mutant draw is the same as R06's. Control mutant 98 (``direct_valid`` held at 0 in the tunnel-state
unit's ``quiet`` term, ``rtl/lzs_tunnel_state.sv``) was set aside by the check's own rule in R06 and now
counts as a survivor, so the control score reads 17 of 20, still above its bar of 70%. It lies outside the
merger and needs a better test.

Not run
-------

The whole sign-off of the top was not run again. The checks above are the ones that read the RTL or the
merger's names. The rest read the layout and the netlists, which are unchanged. The partition's own checks
were not run again either, since the partition does not contain the merger.

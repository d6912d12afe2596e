R07: hold repaired at the fast corner in every mode
=====================================================

At R06 sign-off read thin hold at the fast corner: +0.033 ns in the partition, +0.025 ns at the top in
``capture`` (``u_swap.write_strobes[2]`` into partition 2) and +0.016 ns in flat timing. The flow repaired
hold only at the slow corner, with an aim of 0.25 ns standing in for the fast corner, and only in the
functional and shift modes. No stage looked at capture or MBIST hold, and a slow-corner aim says little about
a path whose fast-corner hold depends on the clock trees of two ports.

Repair
------

A hold stage now follows the ECO at both levels. It runs once for each mode that sign-off times (shift,
capture, MBIST, functional), each in a session of its own on the database of the one before, since the modes
set their clocks and case analysis apart. Each session loads the slow and the fast corner, so hold is
repaired at the fast corner while setup keeps its ECO margin at the slow one. The stage routes its buffers,
repairs antennas as the ECO does, and the final stage reads its database.

The stated margin is 0.05 ns of hold at the fast corner in every mode, at sign-off and in flat timing.
Sign-off's minimum RC read the hold into the SRAMs up to 0.025 ns under the flow's nominal wires, so the
repair aims 0.1 ns past the check at the top. At the partition that aim took 530 buffers and the core to
66.1%, over its limit of 66%. An aim of 0.08 ns took 179 buffers and kept the core at 65.8%.

Flat timing then still read +0.023 ns in shift and capture, on paths between the partition's core and ring
trees (``alive`` into ``u_alive_sync.first``, ``acknowledge`` into ``u_acknowledge_sync.first``). In those
modes one scan clock enters the partition at ``clk`` and ``ring_clk`` through two clock muxes of the top,
which put the pins 0.035 ns apart at partition 2, and the partition alone sees no such skew. The partition's
hold stage now takes ``ring_clk`` as up to 0.04 ns early or late in shift and capture, which added 57
buffers and brought flat hold to +0.053 ns.

The top's ECO stage no longer replaces a common procedure. The shift stage's setup margin, the delay cell
after ``ring_rst_n`` and the antenna repair with its margin are settings of the level, and the stages run
them as plain commands. The delay cell goes on the net that the port drives, found from the port.

Hold stage of the final partition, worst hold over both corners as the flow reads it::

    shift:   0.021 -> 0.080 ns, 161 hold buffers
    capture: 0.080 -> 0.080 ns, none
    mbist:   0.046 -> 0.080 ns, 75 hold buffers (slow setup 0.350 -> 0.629 ns)
    func:    0.080 -> 0.080 ns, none

and of the final top::

    shift:   0.075 -> 0.101 ns, 44 hold buffers
    capture: 0.101 -> 0.101 ns, none
    mbist:   0.045 -> 0.101 ns, 161 hold buffers
    func:    0.101 -> 0.101 ns, none

Results
-------

The partition was rebuilt from its routed database at e097095, then its views, and the top from synthesis
on those views, since the top's synthesis reads the partition's slow view. The top is therefore a new draw
(37,707 synthesized cells against 37,355 at R06), with its own trees and repairs. Sign-off ran with
``--only timing`` at each level.

==========================================  ====================  ====================
figure                                      R06 layouts           R07
==========================================  ====================  ====================
partition hold, fast, every mode            +0.033 ns             +0.054 ns
partition setup, slow, ``func``             +0.496 ns             +0.496 ns
partition hold-buffer area (limit 2%)       0.68%                 0.96%
partition utilization (limit 66%)           65.7%                 65.9%
top hold, fast, ``capture``                 +0.025 ns             +0.100 ns
top hold, fast, ``func`` and ``mbist``      +0.061 ns             +0.100 ns
top hold, fast, ``shift``                   +0.071 ns             +0.100 ns
top setup, slow, ``func``                   +0.650 ns             +0.527 ns
top hold-buffer area (limit 2%)             1.22%                 1.22%
widest plain channel (limit 25 um)          24.7 um               24.7 um
flat hold, registers, fast                  +0.016 ns             +0.053 ns (``shift``, ``capture``)
flat setup, registers, slow                 +0.364 ns             +0.364 ns
router violations, both levels              0                     0
==========================================  ====================  ====================

The R06 sign-off figures come from runs on the R06 layouts (build/so/before-part and build/so/before-top),
the R07 ones from build/so/after-part3 and build/so/after-top3. The R06 flat figures are that run's own. The
partition's worst hold is now the input port ``swap_write_data[54]`` into ``swap_write_data_q[54]``, which the
hold stage left alone: the flow reads the port budget against another reference register than sign-off
does, and read that path above its aim. Its worst register path in capture is +0.072 ns. The top's worst
setup path is now the input ``axi_wready`` into the write buffer (``u_swap.u_writeback.u_w.m_data[128]``),
with no hold buffer on it, and its flow's final stage reads +0.628 ns against +0.668 ns at R06.

::

    partition (build/so/after-part3)
    figures: period_ns=8 setup_slack_ns=0.49601 hold_slack_ns=0.054099 timed_endpoints=66540
    top (build/so/after-top3)
    figures: period_ns=8 setup_slack_ns=0.52731 hold_slack_ns=0.10021 timed_endpoints=77964
    flat timing capture/fast: setup 17.704 ns, hold 0.053 ns on register paths
    0.053 u_part2/mbist_fail[1]$_DFF_PP0_ -> u_part2/u_control.g_jobs[0].g_counter.u_counter.u_gray_sync.q[0]$_DFF_PP0_

Not run or open
---------------

- Only sign-off's timing group ran. DRC, LVS, antenna, power, drop, equivalence and the functional checks
  have not been run on the rebuilt partition and top, and the other figures of the README still describe
  the R06 layouts.
- The shift-power configurations share the layouts and constraints of the main ones and were not run.
- The top's global route ended with one track of overflow (none at R06). Detailed routing was clean.
- The flow reads port budgets against a reference register chosen over both corners, and sign-off over one,
  so port paths can read up to 0.03 ns apart between the two.

R04: first whole sign-off run of the partition
==============================================

The sign-off command ran every check on the routed partition of run R03 (commit 5a8a028, built from a clean
checkout), with four cores. It took 28 minutes. The verdict was SIGNOFF FAIL with 18 checks passed.

::

    PASS  design size equiv placement grid routing antenna coverage power bench macros parasitics
          corners rtl ir exceptions constrained sdc
    FAIL  structure    8 nets with drivers that can fight: scan_out[0], scan_out[1], ...
    ERROR drc, lvs     files.gds: there is no file build/lzs_part/final/lzs_part.gds
    FAIL  crossings    26 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
                       u_reset_ring.u_sync.q (ring_clk), ...
    FAIL  electrical   slew/func/slow: 11 pins over; worst rebuffer5812/A 2.679 ns (at most 2.507)
                       capacitance/func/slow: 7 pins over; swap_read_address_q[0]/Q 321.7 fF (at most 300)
                       port_buffers: rst_n
    FAIL  slack        setup/func/slow: -0.0898 ns, u_input.current_count[3] to a packer clock gate's GATE
                       hold/shift/slow: -0.820 ns, u_gray_sync.first[3]/Q to event_gray[1]/SCD; 25 endpoints
                       output_hold/shift/slow: -0.467 ns, ring_out_data[4]
    FAIL  clocks       port_skew/shift/slow/scan_clk: 1.211 ns (at most 1.2); 149 of 2789 port registers
    FAIL  gatesim      final/test=shift: output word for tunnel 0 seq 4096 with no job of it waiting
    OPEN  mutants      23 of 30 caught (listed in signoff/pending)
    ERROR record       runs/signoff.csv has no row for lzs_part

Figures of the run: static IR drop 0.051% (limit 0.3%), power 48.0 mW on the workload, hold at the fast corner
in the functional mode +0.014 ns, clock slew 70 ps, synthesized cells 20,237, coverage above 90% of lines and
branches.

Causes, and what followed:

- structure: the RTL ties ``scan_out`` low, and the stitching connected each chain end beside the tie's
  buffer. The ECO stage now removes buffers that drive a net with no load.
- drc and lvs could not run because the GDS merge stopped on the SRAMs' empty bit-cell cells without writing
  the file and without an error status. The merge now lets those cells through, fails on any other cell
  without a layout, and fails when it writes no file.
- crossings: the ring and core synchronizers and both reset synchronizers are now listed in the partition's
  configuration.
- shift-mode hold: in shift one scan clock drives both the ring tree and the core tree, whose insertion differs
  by about 1.2 ns, so chain links from ring flops into core flops miss hold. The clock-tree stage now repairs
  hold in the shift mode as well.
- gatesim: the bench's shift run judges output words while the chains shift random data through the output
  registers. The bench must leave outputs unjudged while ``scan_mode`` is high.
- The setup miss is on paths into packer clock gates and the head loop's history read enable. The routed
  repair now runs with a 0.3 ns setup margin.

Not run: the top (not routed), the shift-power configuration, DRC and LVS.

R08: hand-off SDC at the fast corner
====================================

The hand-off timing check of the partition failed on the R08 views. Read in a fresh session, the hand-off
netlist, Liberty, SPEF and SDC gave fast-corner hold 0.013 to 0.017 ns below the sign-off run in every mode,
over the tolerance of 0.010 ns::

    FAIL handoff timing lzs_part: func/fast hold slack 0.041 ns against 0.055 at sign-off, -0.013 ns apart
    FAIL handoff timing lzs_part: shift/fast hold slack 0.037 ns against 0.054 at sign-off, -0.017 ns apart

The worst hold at the fast corner is now an input-port path, ``swap_write_data`` into its register, and
every slow-corner figure agreed within 0.002 ns.

Cause
-----

Our constraints count each port budget from the register clock pin nearest the clock's mean arrival. The
sign-off times one corner in a session and finds that pin afresh at each corner, so its own constraints as read
name a different pin at each corner. In the functional mode::

    slow: set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {swap_write_data_q[51]$_DFF_PP0_/CLK}] ...
    fast: set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_engine[0].u_engine.u_input.g_entry[1].entry[52]$_DFF_P_/CLK}] ...

The hand-off SDC was written once per mode, in a session of the slow corner, and so named the slow corner's
pin for every corner. At the fast corner the clock reaches that pin earlier, relative to the mean, than it
reaches the fast corner's own, and the input paths lost that much hold. A single file cannot carry both pins,
because the timer keeps one reference pin per port and clock.

Fix
---

The hand-off SDC is now written for every mode and corner (``lzs_part_fast.func.sdc`` and so on), each in a
session with only that corner's Liberty and parasitics loaded. Apart from the header, the files of a mode
differ only in their reference pins, and the slow corner's file is the old file. On the R08 layout every file
of both levels names exactly the pins of the sign-off's constraints as read, in all four modes at all three
corners.

With the new files the router's timer still read the partition's setup at the fast corner 0.060 ns low, and the
top's at the slow corner 0.072 ns low, which failed the top. Both are output paths, and the timer counts an
output delay from the early clock arrival at its reference pin, with reconvergence credit, where the sign-off
counts from the late arrival. The partition's worst output path at the fast corner shows it::

    sign-off (slack 1.6003)
                        0.0298    0.0015    8.9100 ^ g_engine[0].u_engine.u_input.g_entry[1].entry[52]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2400    8.6700   clock uncertainty
                                  0.0000    8.6700   clock reconvergence pessimism
    router's timer (slack 1.540)
       0.001    8.823 ^ g_engine[0].u_engine.u_input.g_entry[1].entry[52]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.240    8.583   clock uncertainty
       0.027    8.610   clock reconvergence pessimism

The open timer that the sign-off uses gave every sign-off figure of both levels from the same files, so the
check now runs in it, at all three corners and with one tolerance of 10 ps. Its ``check_setup`` takes a port
with either half of its delay as constrained, so the check names ports timed for hold and not for setup itself.
``make check-handoff-bad`` gained a bad input that reads the slow corner's shift SDC at the fast corner.

Results
-------

Figures are the hand-off check's against the R08 sign-off runs (the partition's at bb4d2b6, the top's from
the clean rebuild), on the R08 views. The first column is the check's own run at R08, and the others come from
``build/checks/handoff`` of this change (the router's timer kept in ``handoff-laypnr-part`` and
``handoff-laypnr-top``).

==========================================  ===================  ===================  ===================
figure, hand-off minus sign-off (ns)        one SDC per mode     per corner, router   per corner, open
                                                                 timer                timer
==========================================  ===================  ===================  ===================
partition hold, fast, ``func``, ``mbist``   -0.013 (fails)       -0.000               0.000000
partition hold, fast, ``shift``, ``capt.``  -0.017 (fails)       -0.001               0.000000
partition setup, fast, ``func``, ``mbist``  -0.073               -0.060               0.000000
partition setup, fast, ``shift``            +0.019               +0.000               +0.000001
partition, slow, every mode and check       0.001 at most        0.001 at most        0.000000
partition, typical, every mode and check    not run              -0.067 (setup)       0.000001 at most
top setup, slow, ``func``, ``mbist``        not run              -0.072 (fails)       0.000000
top setup, fast, ``func``, ``mbist``        not run              -0.035               0.000000
top, every other figure                     not run              0.002 at most        0.000001 at most
==========================================  ===================  ===================  ===================

The open timer's runs pass with 24 figures each (``PASS handoff timing lzs_part: 24 figures agree with those
at sign-off within 0.010 ns (largest 0.000001)``, and the same for ``lzs_top``). The pin checks pass with 640
and 686 pins, and ``make check-handoff-bad`` passes with all seven of its bad inputs failing. The slow corner's
shift SDC at the fast corner reads hold 0.016 ns and setup 0.018 ns away from the fast corner's own file.

Not run
-------

- The views were not rebuilt. The SDC files were written from the R08 DEF and the R08 views' parasitics, and
  the chain definitions came out as before. The top's views are those of the clean rebuild, before its
  antenna fix, and were judged against that rebuild's own sign-off run.
- ``make signoff`` was not run, and the sign-off's own checks are untouched.
- In the open timer a port that loses only the hold half of its budget is noted, not failed, and the top's
  ``axi_rlast``, which drives nothing, is no longer reported.

R02: first placement of both levels at full size
================================================

Commit 396b282, flow from synthesis to detailed placement at both levels, timed at the slow corner
(1.08 V, 125 C) with 5% derates, 0.24 ns setup uncertainty and ideal clocks. R01 was the same flow on the RTL
of commit e422d22, before the engine input buffer went from 16 to 8 beats.

.. image:: pictures/R02-lzs_part-place.png
   :width: 45%
.. image:: pictures/R02-lzs_top-place.png
   :width: 45%

====================  ==============  ==============  ==============  ==============
figure                R01 lzs_part    R02 lzs_part    R01 lzs_top     R02 lzs_top
====================  ==============  ==============  ==============  ==============
cells                 33,979          26,767          34,774          34,747
flops                 7,489           5,937           7,533           7,525
WNS (ns)              +0.235          +0.717          -0.219          -0.099
TNS (ns)              0               0               -4.32           -0.397
cell utilization      61.3%           61.4%           69.0%           71.1%
die (um)              1350 x 1342     1350 x 1157     2850 x 3164     2850 x 2793
====================  ==============  ==============  ==============  ==============

The partition came out at the planned cell count once the input buffer shrank, but its cells are larger than
the plan assumed: 5,937 flops of about 60 um2 each after the scan swap are most of its 0.61 mm2 of cells. At 66%
it needs a core of about 1,350 x 1,150 um, not 900 um high, so the top became nearly square (aspect 1.02).
The next run reshapes the partition wider and lower to bring the die back to 1.25:1.

The first top placement missed by 0.49 ns on paths from the park's state and read pointer into the event
counters. Registering the error pulses in the RTL and repairing timing again after legalization gave -0.10 ns,
inside the 0.40 ns allowed at this stage. The remaining endpoints are in the park's drain issue logic.

Hold before the clock tree reads -0.45 ns in the partition and -0.68 ns in the top, all on SRAM inputs. It is
not judged before the tree, which puts the SRAM clock pins on an early branch.

Early sign-off of both placed levels (lock, sdc, constrained, exceptions in every mode and corner) passes
after the port budgets of the partition and of the top's test and reset ports were written into the
configurations. Scan chains were not stitched yet, so the floorplan check fails its ``chains`` item at both
levels.

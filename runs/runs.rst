Runs
====

One row per level and run. Slack is at the slow corner with 5% derates and the specification's
uncertainty. Slack and hold are the flow's own reports at the slow corner; the sign-off figures at both
corners are in the records. The cells are the synthesized netlist's.
Records of the runs that decided something are beside this file.

=====  =========  ==========  ===========  ==========  ==========  ===========  ==========  =====  =============  ========
run    commit     level       stage        WNS (ns)    TNS (ns)    hold (ns)    overflow    DRC    die (um)       cells
=====  =========  ==========  ===========  ==========  ==========  ===========  ==========  =====  =============  ========
R01    e422d22    lzs_part    placement    +0.235      0           n/a          n/a         n/a    1350 x 1342    33,979
R01    e422d22    lzs_top     placement    -0.219      -4.32       n/a          n/a         n/a    2850 x 3164    34,774
R02    396b282    lzs_part    placement    +0.717      0           n/a          n/a         n/a    1350 x 1157    26,767
R02    396b282    lzs_top     placement    -0.099      -0.397      n/a          n/a         n/a    2850 x 2793    34,747
R03    5a8a028    lzs_part    GDS          +0.197      0           +0.070       0           0      1527 x 968     20,243
R03    5a8a028    lzs_top     placement    -0.030      -0.039      n/a          n/a         n/a    3243 x 2594    36,800
R05    73f1a48    lzs_part    GDS          +0.644      0           +0.253       0           0      1541 x 979     20,341
R05    73f1a48    lzs_top     placement    +0.480      0           n/a          n/a         n/a    3271 x 2617    37,727
R06    358aa3e    lzs_part    GDS          +0.649      0           +0.252       0           0      1541 x 979     20,341
R06    358aa3e    lzs_top     GDS          +0.668      0           +0.253       0           0      3271 x 2617    37,355
R07    e097095    lzs_part    GDS          +0.629      0           +0.255       0           0      1541 x 979     20,341
R07    e097095    lzs_top     GDS          +0.628      0           +0.261       1           0      3271 x 2617    37,707
R08    0afb4f5    lzs_part    GDS          +0.629      0           +0.255       0           0      1541 x 979     20,341
R08    0afb4f5    lzs_top     GDS          +0.620      0           +0.257       1           0      3271 x 2617    37,545
R08    2e28c82    lzs_top     GDS          +0.620      0           +0.257       1           0      3271 x 2617    37,545
R09    d81fa34    lzs_part    GDS          +0.629      0           +0.255       77          0      1541 x 979     20,341
R09    d81fa34    lzs_top     GDS          +0.620      0           +0.257       1           0      3271 x 2617    37,545
R10    07916ea    lzs_part    GDS          +0.629      0           +0.255       77          0      1541 x 979     20,341
R10    07916ea    lzs_top     GDS          +0.572      0           +0.268       3           0      3271 x 2617    37,545
R11    e1e8df8    lzs_part    GDS          +0.569      0           +0.262       80          0      1541 x 979     20,341
R11    e1e8df8    lzs_top     GDS          +0.611      0           +0.269       0           0      3271 x 2617    37,713
R12    7d30200    lzs_part    GDS          +0.646      0           +0.268       77          0      1541 x 979     20,341
R12    7d30200    lzs_top     GDS          +0.382      0           +0.248       4           0      3271 x 2617    37,537
R13    a616503    lzs_part    GDS          +0.647      0           +0.256       166         0      1541 x 979     20,266
R13    a616503    lzs_top     GDS          +0.631      0           +0.261       7           0      3271 x 2617    38,175
R14    1ff80ed    lzs_part    GDS          +0.647      0           +0.256       166         0      1541 x 979     20,260
R14    1ff80ed    lzs_top     GDS          +0.626      0           +0.268       48          0      3271 x 2617    37,950
R15    afe0c60    lzs_part    GDS          +0.647      0           +0.256       166         0      1541 x 979     20,260
R15    afe0c60    lzs_top     GDS          +0.360      0           +0.276       22          0      3271 x 2617    37,950
=====  =========  ==========  ===========  ==========  ==========  ===========  ==========  =====  =============  ========

Records: R02-first-placement.rst (R01 and R02), R03-outline-scan-partition-route.rst,
R04-partition-signoff.rst (the first whole sign-off run of the partition, on R03's layout),
R05-landing.rst (the landing checks and the second sign-off run of the partition),
R06-top-route-signoff.rst (the top routed, and sign-off of both levels in every mode; RTL freeze at 3f81ce2),
R06-rtl-pairing.rst (the output merger's registers in the RTL check on R06's layout, and the one RTL change
since the freeze),
R07-hold.rst (hold repaired at the fast corner in every mode, both levels rebuilt from their ECO),
gate-level-and-mutants.rst (the top's gate-level runs and the partition's mutant score, on R06's layouts),
R07-drc.rst (the top's DRC markers and the time of its DRC check, on R06's layout),
R08-closure-signoff.rst (both levels rebuilt from a clean checkout and signed off; the partition passes),
R08-antenna.rst (two nets into partition pins that the router's antenna check passed and sign-off failed),
R08-handoff-sdc.rst (the hand-off SDC written per corner, and the hand-off timing check in the sign-off's timer),
R09-release.rst (release 1.0: both levels rebuilt from a clean checkout and signed off in all four
configurations, with the release runs),
R10-release.rst (release 1.1: the top's supply taps, electromigration, the scan enable's timing, the capture
skew budget and the scan capture runs, with both levels rebuilt from a clean checkout and signed off). Trial
T10, named in the integration notes, is the layout of release 1.0 rebuilt on the same host and timed with the
constraints of 1.1.
R11-release.rst (release 1.2: buffer trees for scan_en and the core resets, scan_en in the partition's views, a
bench run for one more mutant, with both levels rebuilt from a clean checkout with no fonts and signed off).
R12-release.rst (release 1.2 at 7d30200: the partition under its utilization limit, with both levels rebuilt
from a clean checkout with no fonts and signed off).
R13-release.rst (release 1.3 at a616503: three RTL repairs, power, drop and electromigration over the
functional peak, and four flow changes that the new layout needed, with both levels rebuilt from a clean
checkout with no fonts).
R14-signoff.rst (the input register's admission order and the top's capture clocks matched to its functional
tree, with both levels rebuilt from a clean checkout and signed off in all four configurations).
R15-signoff.rst (the top's clock roots at the centre of their flops and the partitions' clock taps on the clk
port's tree, with both levels rebuilt from a clean checkout, signed off in all four configurations, and every
one of the project's own checks passing).
The sign-off command's recorded figures are in signoff.csv, written by its ``--record`` runs.

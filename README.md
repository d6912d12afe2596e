# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs, about 119,000 cells and 28 SRAMs in all. Both levels are routed to GDS.

**Release 1.1 is commit 07916ea.** At that commit `make signoff` ran once from a clean checkout and gave
SIGNOFF PASS in all four configurations (`lzs_part`, `lzs_part_shift`, `lzs_top`, `lzs_top_shift`), with the
project's own checks, the electromigration and scan capture checks and the hand-off checks passing, and
`signoff run --release` then gave SIGNOFF PASS on each configuration (run R10, the run record "R10: release 1.1, supply taps,
electromigration, scan enable and capture"). `signoff/pending` is empty. Release 1.1 gives the top six
supply taps per rail that the chip reaches on TopMetal2 from the north and south edges, checks the supply grids'
electromigration, times the scan enable's changes and a 150 ps skew budget between the scan clock pins in
capture, and simulates scan capture on both routed netlists. The commits after 07916ea change only the run
records, the documents, the pin table's strap count, the pictures' font check, the font-hiding script and the
release target, none of which the build or sign-off reads. Release 1.0 was commit d81fa34 (run R09).

<img src="runs/pictures/R10-lzs_top-layout.png" width="480" alt="lzs_top routed, run R10">

The routed top of run R10, 3.27 x 2.62 mm. Partitions P0 and P2 stand above the street and P1 and P3 below it,
each with its four history RAMs and two heads RAMs. The street holds the top's cells, with the tunnel-state and
descriptor RAMs at its west end and the two staging RAMs at its east end. The AXI spine runs up to the north
edge between P0 and P2, and the test spine down to the south edge between P1 and P3. Wires, the supply grid and
its taps are left out of the picture, which `make run-pictures` draws from the final databases.

## RTL freeze

The RTL is frozen at commit 3f81ce2. Every later RTL change needs a reason from a sign-off report, a review
finding or a failing test, given in its commit message. The last changes before the freeze were assertions only
(commits f4571e0 and 3f81ce2): the checks on partition outputs and engine lanes stand down in test mode, because
the shift runs of the gate-level simulation and the top's shift-power run failed on them. Coverage runs with the
bench in `make ci` from the freeze on. After the freeze the SRAM wrappers gained a reset input that only their
assertions read (commit 5abea9f), because the top's gate-level runs failed on those assertions from a random
start. They also gained the scan enable, again read only by their assertions, so that their checks stand down
while scan shifts and for two cycles after (commit 9120c66), because the top's gate-level shift run from the
all-ones start failed on a port check at R08. The synthesized netlists did not change either time.

One RTL change has landed since the freeze. The output merger's slot pointers became packed vectors (commit
685478c), because the sign-off RTL check paired them with the wrong engine's registers. Both synthesized
netlists stayed byte-identical, so no layout was rebuilt. The run record "R06: the output merger in the RTL
check" gives the failing report and the check after the change.

## Targets and results

Figures come from run R10, the release run of 1.1 at commit 07916ea (the run record "R10: release 1.1, supply
taps, electromigration, scan enable and capture"), unless the table names another source. Sign-off slack is the
sign-off command's, on its own extraction at maximum RC for setup and minimum RC for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | sign-off: partition +0.496 ns, top +0.494 ns; flat timing across both levels +0.384 ns | R10 sign-off, `make check-flat-timing` |
| hold, slow and fast corners | slack >= 0 | sign-off: partition +0.054 ns, top +0.097 ns (both at the fast corner); flat timing +0.048 ns on register paths | R10 sign-off, `make check-flat-timing` |
| ring and scan clocks | 40 ns, five staggered shift edges | both levels timed in every mode; port skew and clock checks pass | R10 sign-off |
| scan enable | changes timed at every scan flop and clock gate | window of 0 to 18 ns in the dead cycle and the capture cycle; flat timing +2.24 ns setup (slow) and +0.148 ns hold (fast) at 32,664 endpoints, tree 0.25 to 18.22 ns | R10, `make check-flat-timing` |
| capture skew between the five scan clock pins | budget for the chip | 150 ps beyond the 50 ps hold uncertainty, signed off at the top and in flat timing; each further 50 ps costs about 0.25% of the top's cell area in hold buffers | R10 sign-off; integration notes, trial T10 |
| partition utilization | 66% | 65.9% routed | `make check-floorplan-final`, R10 |
| outline | about 6.3 mm2, 1.25:1 | partition 1,541 x 979 um (1,508,826 um2, limit 1,510,000 um2); top 3,271 x 2,617 um (8.56 mm2, limit 8,570,000 um2), 1.25:1 | R10 sign-off goals |
| plain channels | at most 25 um | 24.7 um | `make check-floorplan-final`, R10 |
| cells | about 124,000 | 118,877 synthesized (4 x 20,335 + 37,537) | R10 sign-off `synth_cells` |
| SRAMs | 28 | 28 | R10 |
| throughput | 7,960 bytes per 1,000 cycles | 7,997 | bench `test=throughput`, R10 |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check`, R06 |
| history swap | at most 300 cycles | 300, with no margin | `make check-swap-time`, R10 |
| scan | 32 chains within 10% | 32 chains of 1,007 to 1,009 flops, each flushed in simulation | `make check-chain-lengths check-scan-top`, R10 |
| scan capture | every chain captures its functional inputs | 6,339 bits of the partition and 32,264 of the top loaded, captured on all five clocks and unloaded as expected | `make check-capture-part check-capture-top`, R10 |
| supply taps | six per rail from the chip's TopMetal2 grid, north and south | six per rail, each a TopMetal2 stub to the edge with a pin in the abstract, reached without crossing the other rail | R10 |
| static IR drop, functional | 0.3% partition, 1.3% top | partition 0.052%; top 0.56% (VDD) and 0.77% (VSS) from its taps | R10 sign-off |
| static IR drop, shift | same limits | partition 0.018%; top 0.20% and 0.27% | R10 sign-off |
| electromigration | within the technology's DC current density | worst 0.42 of the limit at the top (a flop's 0.26 um Metal1 supply pin, functional at 1.25 times), 0.33 on TopMetal2 beside a tap, 0.19 on TopVia2; partition 0.21; shift under 0.13; the contact layer has no limit in the LEF and is not checked | `make check-em`, R10 |
| power | reported | partition 48.2 mW functional, 13.0 mW shift; top with its four partitions 258.6 mW functional, 85.9 mW shift (estimates) | R10 sign-off |
| hold buffers | under 2% of cell area per level | partition 0.97%, top 1.12% | `make check-hold-area`, R10 |
| DRC and LVS | clean | both pass at both levels (the top's DRC with the partitions and the kit's SRAMs as black boxes; density not checked) | R10 sign-off |
| antennas | clean | pass at both levels | R10 sign-off |
| coverage | 90% of lines and branches | partition 99.9% and 99.5%, top 99.9% and 99.1% | R10 sign-off |
| mutants | 26 of 30 and 14 of 20 | partition 26 of 30 and 19 of 20 (25 of 30 by the top's bench alone in the make, 26 of 30 in the release run; see below); top 28 of 30 and 17 of 20 | R10 sign-off |
| gate-level runs | every run passes on both netlists | partition 20 of 20, top 18 of 18, in both configurations | R10 sign-off |
| hand-off views | stand alone and agree with sign-off | pins agree at both levels; worst setup and hold of every mode and corner within 0.000001 ns of sign-off (tolerance 0.010 ns); the sources of the drop runs equal the laid-out taps | `make check-handoff`, R10 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in all four configurations (partition 29 checks, top 30); release runs (`signoff run --release`): SIGNOFF PASS in all four (partition 30 checks, top 31) | R10 |

Not checked, or met without margin: metal density and fill (TopMetal2 is 17% covered by the top's straps,
under the 25% minimum, and fill is left to the chip); the timing of `scan_mode` changes, which the test
procedure keeps two dead cycles away from any pulse; the stubs' own resistance in the drop analysis (at most
0.15% by hand); the 300-cycle swap, which rests on the assumed chip memory read latency with no margin. The
power, drop and electromigration figures are estimates from activity without cell delays. The partition's
release mutant score rests on one mutant that the check sets aside by its own rule, an analysis that did not
finish under load in the make's run, where that mutant counted as a survivor and the score by the top's bench
fell to 25 of 30 (83.3%, against the release bar of 85%); three of its survivors cannot be reached from the
top's ports. The run record gives the reasons.

## Building and testing

The test command is `make ci` (50 to 90 minutes). It runs, in order: the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the engine-level checks, the unit benches, the flow of both
levels at full size through detailed routing and GDS, the floorplan check and early sign-off of each placed
level, the router's violations and final slack of each routed level, the sign-off command's macro, grid and
routing checks on each routed level, the hand-off views, the project's own reset, scan shift, scan capture,
chain-length, hold-buffer, floorplan, flat-timing and swap-time checks with their bad inputs, and the
equivalence of each level's final netlist with the RTL. A failing step that `signoff/pending` lists under its own name is counted
as open. `make -j3 signoff` rebuilds every level, runs the sign-off command on all four configurations (the top's after
the partition's) and the project's own checks on the routed levels, and builds the hand-off views. Its
electromigration check compares every supply wire and via array of both levels with the technology LEF's limits
(`build/handoff/LEVEL/em_MODE.txt`), and its scan capture runs load, capture and unload every chain of both
routed netlists in the simulator. `make -j4 release` then runs the sign-off command's release bars on each
configuration. A recipe that fails leaves none of its targets behind. The layout pictures are drawn only by
`make pictures` and `make run-pictures`, with their labels in DejaVu Sans named by file
(`/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf`, Debian package `fonts-dejavu-core`, which `.ci/run`
installs), so the build does not depend on ImageMagick's font list. `scripts/no_fonts.sh COMMAND` runs a
command with ImageMagick's configuration and the font folders hidden, so that ImageMagick lists no fonts, as
on a host without any; the layout stages go through under it, and only the pictures fail, naming the missing
font file.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the protocol models (outside CI) |
| `make engine-check`, `make unit-check` | engine-level and unit benches |
| `make synth-part place-part` | partition synthesis and placement |
| `make cts-part route-part final-part views-part` | partition clock tree, routing, GDS and timing views |
| `make synth-top place-top cts-top route-top final-top` | the same for the top |
| `make check-reset-part`, `check-scan-top`, `check-flat-timing`, `check-hold-area` and the other `check-*` targets | the project's own checks |
| `make equiv-part`, `make equiv-top` | equivalence of the last netlist with the RTL |
| `make signoff` | every level from a clean build, the sign-off command on every configuration, the project's checks and the views |
| `make -j4 release` | the sign-off command's release bars on every configuration, after `make signoff` |
| `make check-capture-part`, `check-capture-top`, `check-capture-bad` | scan capture of each level's netlist in the simulator, and the run on its bad inputs |
| `make views` | hand-off views of both routed levels under `build/handoff` |
| `make check-em`, `make check-em-bad` | electromigration of both levels' supply grids from the sign-off's drop runs, and the check on its bad inputs |
| `make run-pictures RUN=R09`, `make doc-tables RUN=R09` | pictures of both routed levels for a run's record, and the pin and supply-tap tables of the integration notes |

The project needs the installed sign-off command `signoff`, whose verdict alone counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are in
`tools/README.rst`; everything that names them lives in `tools/`. Open tools do the rest: OpenROAD draws the
pictures and KLayout merges the GDS.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and protocol models |
| `tb/` | top-level bench, engine-level checks, unit benches |
| `tests/cases/` | test inputs the project generates |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages and settings |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |

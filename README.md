# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs, about 119,200 cells and 28 SRAMs in all. Both levels are routed to GDS.

**Release 1.3 (commit afe0c60, run R15) is signed off at both levels.** It repairs four faults of release 1.2
and of its first repair: under CONTROL 0 a job whose every beat had been taken could stop half way through its
output, a reset of one clock domain alone could corrupt or lose a CONTROL or BASE write in the ring exchange, a
core reset during MBIST fired the SRAM wrappers' BIST-edge check, and the input register's exchange could reject
a legal one-beat job as a ninth open job. The functional power, static drop and electromigration figures come
from a window of the workload run in which all eight engines compress and a history is written back. The top's
clock tree stage now gives the capture clocks the functional tree's arrivals, stands the core and ring clock
muxes at the centre of their flops, and hangs each partition's clock pin on the `clk` port's own tree. At commit
afe0c60 `make signoff` ran from a clean checkout, with ImageMagick's fonts hidden by `scripts/no_fonts.sh`, and
gave SIGNOFF PASS in all four configurations, with every one of the project's own checks and the hand-off views
passing (run R15, the run record "R15: the top's clock roots and the partitions' clock taps"). The sign-off
command's release bars (`make -j4 release`) then passed in all four configurations on the same build, at commit
f33764c, which only empties `signoff/pending`.
Release 1.2 was commit 7d30200 (run R12), release 1.1 commit 07916ea (run R10), and release 1.0 commit d81fa34
(run R09).

<img src="runs/pictures/R15-lzs_top-layout.png" width="480" alt="lzs_top routed, run R15">

The routed top of run R15, 3.27 x 2.62 mm. Partitions P0 and P2 stand above the street and P1 and P3 below it,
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
all-ones start failed on a port check at R08. Their BIST-edge checks also stand down while the core reset is
asserted and for two cycles after (commit 32435d1), because a core reset during MBIST clears the BIST enables
with no quiet cycle before the edge, which the bench run `mbist_reset` showed. The synthesized netlists did not
change in any of the three.

Four RTL changes have landed since the freeze. The output merger's slot pointers became packed vectors (commit
685478c), because the sign-off RTL check paired them with the wrong engine's registers. Both synthesized
netlists stayed byte-identical, so no layout was rebuilt. The run record "R06: the output merger in the RTL
check" gives the failing report and the check after the change. The input register lets a skid beat of another
tunnel change places with a held head beat while the input is closed (commit b842643), because a job whose
every beat had been taken stopped half way through its output under CONTROL 0 (bench run `disable`). The ring
exchange keeps both of its words out of reset and holds the core's answers for 15 cycles after a core reset
(commit ceb6988), because a reset of one domain alone could corrupt or lose a CONTROL or BASE write (the ring's
unit bench). These two change both levels' netlists, and run R13 laid both out again. The exchange keeps the pins' order
wherever the other beat could change a beat's admission (commit 76c4021), because a legal one-beat job was
rejected with status 3 when a new job's first beat went ahead of it and opened the eighth job (bench run
`disable`). Run R14 laid both levels out again with it, and run R15, with the top's clock tree stage changed,
signed them off.

## Targets and results

Rows that name R15 come from `make signoff` at commit afe0c60 (the run record "R15: the top's clock roots and
the partitions' clock taps"). Rows that name R13 give that run's figures (the partition's from `make signoff` at
a616503, the top's from a build at 0008cfa); R15 ran the same checks, whose figures are in its sign-off logs and
`runs/signoff.csv` and were not copied here.
Sign-off slack is the sign-off command's, on its own extraction at maximum RC for setup and minimum RC for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | sign-off: partition +0.450 ns, top +0.615 ns; flat timing across both levels +0.450 ns | R15 sign-off, `make check-flat-timing` |
| hold, slow and fast corners | slack >= 0 | sign-off: partition +0.044 ns (fast corner); top +0.093 ns in capture (+0.323 ns slow), +0.106 ns in shift and +0.110 ns in func and mbist, at the fast corner; flat timing +0.044 ns on register paths (capture, fast) | R15 sign-off, `make check-flat-timing` |
| ring and scan clocks | 40 ns, five staggered shift edges | both levels timed in every mode; port skew and clock checks pass at both levels | R15 sign-off |
| scan enable | changes timed at every scan flop and clock gate | window of 0 to 18 ns in the dead cycle and the capture cycle; a buffer tree at both levels, 2.01 to 4.50 ns from the pin to all 32,687 scan flops and clock gates at the slow corner (budget 5 ns); flat timing +16.3 ns setup (slow) and +0.687 ns hold (fast); the top's sign-off times it into the partitions through their views | R13, `make check-flat-timing`, integration notes |
| capture skew between the five scan clock pins | budget for the chip | 150 ps beyond the 50 ps hold uncertainty, met at R15 with the capture clocks matched to the functional tree, within the hold-buffer limit (below) | R15 sign-off; integration notes, trial T10 |
| partition utilization | 66% | 65.7% routed (65.0% at R12) | `make check-floorplan-final`, R13 |
| outline | about 6.3 mm2, 1.25:1 | partition 1,541 x 979 um (1,508,826 um2, limit 1,510,000 um2); top 3,271 x 2,617 um (8.56 mm2, limit 8,570,000 um2), 1.25:1 | R13 sign-off goals |
| plain channels | at most 25 um | 24.7 um | `make check-floorplan-final`, R13 |
| cells | about 124,000 | about 119,000 (4 x 20,260 partition cells, sign-off `synth_cells`, and 37,950 top cells) | R15 sign-off `synth_cells` |
| SRAMs | 28 | 28 | R13 |
| throughput | 7,960 bytes per 1,000 cycles | 7,997 | bench `test=throughput`, R13 |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check`, R06 |
| history swap | at most 300 cycles | 300, with no margin | `make check-swap-time`, R13 |
| scan | 32 chains within 10% | 32 chains of 1,008 to 1,010 flops, each flushed in simulation | `make check-chain-lengths check-scan-top`, R13 |
| scan capture | every chain captures its functional inputs | 6,343 bits of the partition and 32,287 of the top loaded, captured on all five clocks and unloaded as expected | `make check-capture-part check-capture-top`, R13 |
| supply taps | six per rail from the chip's TopMetal2 grid, north and south | six per rail, each a TopMetal2 stub to the edge with a pin in the abstract, reached without crossing the other rail | R11 |
| static IR drop, functional peak | 0.3% partition, 1.3% top | partition 0.038% (VDD) and 0.049% (VSS); top 0.64% (VDD) and 0.84% (VSS); both levels' worst rail 0.89% against the 1.6% at the measured peak from its taps, over the workload's peak window | R13 sign-off |
| static IR drop, shift | same limits | partition 0.011%; top 0.20% and 0.26% | R13 sign-off |
| electromigration | within the technology's DC current density | worst 0.40 of the limit at the top (a cell's 0.26 um Metal1 supply pin at the north edge, functional peak at 1.25 times), 0.36 on TopMetal2 beside a tap, 0.20 on TopVia2; partition 0.21; shift under 0.1; the contact layer has no limit in the LEF and is not checked | `make check-em`, R15 |
| power | reported | partition 52.2 mW over the functional peak window, 12.7 mW shift; top with its four partitions 277.1 mW over the peak window, 85.1 mW shift (estimates) | R15 sign-off |
| hold buffers | under 2% of cell area per level | partition 0.80%; top 1.51% (1,749 hold buffers and 13 other delay cells) | `make check-hold-area`, R15 |
| DRC and LVS | clean | both pass at both levels (the top's DRC with the partitions and the kit's SRAMs as black boxes; density not checked) | R13 sign-off |
| antennas | clean | pass at both levels | R13 sign-off |
| coverage | 90% of lines and branches | partition 99.9% and 99.5%, top 99.9% and 99.1% | R15 sign-off |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 by its own bench with mutant 23 set aside by the sign-off's rule, and 19 of 20; top 28 of 30 and 19 of 20 of its control logic | R15 sign-off |
| gate-level runs | every run passes on both netlists | partition 24 of 24, top 22 of 22, in both configurations | R13 sign-off |
| hand-off views | stand alone and agree with sign-off | pass: the top's 24 figures and the partition's 30 agree with the sign-off within 0.000001 ns; the partition views' `scan_en` checks, tables in its Liberty models, lie 0.004 to 0.011 ns under the sign-off's (bound 0.025 ns under, 0.010 ns over) | `make check-handoff`, R15 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in all four configurations (partition 29 checks, top 30 checks each), `make signoff` at afe0c60, with every project check passing; release bars SIGNOFF PASS in all four (partition 30 checks, top 31) | R15 |

Open, not checked, or met without margin:

- The hand-off check allows the partition views' `scan_en` checks to lie up to 0.025 ns under the sign-off's
  figures, since tables over slew cannot give back the sign-off's path exactly; at R15 they lie 0.011 ns under
  at most, on the safe side.
- The functional peak window holds 512 cycles with one write-back and no history read, since an engine that
  loads a history does not compress.
- The latest `scan_en` arrival is 4.41 ns at the slow corner (R15), inside the 5 ns budget by 0.59 ns.
- The routed ECO's buffering of SRAM outputs near their capacitance limit and of SRAM inputs on long nets, and
  its upsizing of clock buffers on long clock wires, run in the partition only.
- A flop at the instant a reset asserts can still take a word's load enable mid-change in the ring exchange, if
  the reset falls inside that flop's setup or hold window at the very edge where the word loads; the qualifier
  can then show a short pulse. The 15-cycle hold after a core reset assumes a ring clock of at least about
  16 MHz.
- While disabled, a job that has not reached its engine and whose swap has not started waits for CONTROL 1, as
  the interface states. The exchange's rule for a rejected first beat at the head has no directed test.
- The integration notes' pin table and tap currents are those of R15 (`make doc-tables RUN=R15`); their
  `scan_en`, hand-off and checked-figure tables are still those of R11, and their drop and electromigration
  paragraphs those of a peak-window trial on the R12 layout.
- Metal density and fill are not checked (TopMetal2 is 17% covered by the top's straps, under the 25% minimum,
  and fill is left to the chip). The stubs' own resistance is left out of the drop analysis (at most 0.15% by
  hand). The 300-cycle swap rests on the assumed chip memory read latency with no margin. The power, drop and
  electromigration figures are estimates from activity without cell delays.
- `scan_mode` changes are not timed. The test procedure keeps them two dead cycles away from any pulse.
- The partition's models mix two revisions of the cell library: the `scan_en` checks come from the platform's
  copy that the sign-off reads, the other arcs from the kit's later revision that the layout reads (about 20 ps
  pessimistic). The top's own hand-off models still carry no `scan_en` checks.
- Survivors 6, 19 and 21 of the partition's mutants were each tried with a test at R11 and cannot be shown at
  the top's ports; mutant 23 is set aside by the sign-off's own rule. Its survivor 102 at R15 (101 at R14), the
  engine's `word_write` left without a reset, has no test: it can only write one history word while the reset
  is held, and a core reset empties every history (interface, section Output), by a reading of the RTL that
  no simulation confirmed. The top's survivors 91 and 93 of run
  R14 got bench cases after that run (commits cd68e16 and 0bda0f3), and at R15 the top's survivors are 26, 32
  and 98. Survivors 26 and 32 (an SRAM wrapper's read enable held high) and 98 (a redundant term of the idle
  flag) change nothing that the ports or the bench's checks can see, by a reading of the RTL and the kit's RAM
  model that no simulation confirmed.
- The electrical repair's noise estimate still flags a few reset tree nets as nets that switching neighbours
  could flip; the sign-off does not judge that.

The run record gives the reasons.

## Building and testing

The test command is `make ci` (40 to 90 minutes). It runs, in order: the sign-off command's lock, design,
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
font file. The make of run R15 ran as `scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`, in 105 minutes on
its host.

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

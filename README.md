# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs, about 119,000 cells and 28 SRAMs in all. Both levels are routed to GDS.

**Release 1.2 is commit 7d30200.** At that commit `make signoff` ran once from a clean checkout, with
ImageMagick's fonts hidden by `scripts/no_fonts.sh`, and gave SIGNOFF PASS in all four configurations (`lzs_part`, `lzs_part_shift`, `lzs_top`, `lzs_top_shift`). `signoff run --release` gave
SIGNOFF PASS on `lzs_part` and `lzs_part_shift` (30 checks each); the release runs of `lzs_top` and `lzs_top_shift` began at 15:22 and were still running when this was written, so they are not part of the release's record (run R12, the run record "R12:
release 1.2 at 7d30200, the partition under its utilization limit"). Release 1.2 distributes `scan_en` and the
core resets as buffer trees at both levels (the latest `scan_en` arrival fell from 18.22 ns at release 1.1 to
4.39 ns), gives the partition's timing views `scan_en` checks so that the top's own sign-off times `scan_en`
into the partitions, and adds a bench run that catches one more of the partition's mutants. A first build of
1.2 at commit e1e8df8 (run R11) signed off all four configurations but left the partition at 66.6% utilization,
over the specification's 66%; commit 7d30200 takes the trees' leaves down to 1x and 2x buffers, lets the hold
repair use the kit's delay cells, and buffers SRAM outputs loaded near their capacitance limit in the routed
ECO, and the partition is at 65.0%. The commits after 7d30200 change only the open-item list, the run records
and the documents. Release 1.1 was commit 07916ea (run R10), and release 1.0 commit d81fa34 (run R09).

<img src="runs/pictures/R12-lzs_top-layout.png" width="480" alt="lzs_top routed, run R12">

The routed top of run R12, 3.27 x 2.62 mm. Partitions P0 and P2 stand above the street and P1 and P3 below it,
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

Three RTL changes have landed since the freeze. The output merger's slot pointers became packed vectors (commit
685478c), because the sign-off RTL check paired them with the wrong engine's registers. Both synthesized
netlists stayed byte-identical, so no layout was rebuilt. The run record "R06: the output merger in the RTL
check" gives the failing report and the check after the change. The input register lets a skid beat of another
tunnel change places with a held head beat while the input is closed (commit b842643), because a job whose
every beat had been taken stopped half way through its output under CONTROL 0 (bench run `disable`). The ring
exchange keeps both of its words out of reset and holds the core's answers for 15 cycles after a core reset
(commit ceb6988), because a reset of one domain alone could corrupt or lose a CONTROL or BASE write (the ring's
unit bench). These two change both levels' netlists, and run R13 laid both out again.

## Targets and results

Figures come from run R12, the release run of 1.2 at commit 7d30200 (the run record "R12: release 1.2 at
7d30200, the partition under its utilization limit"), where the table names it, and from run R11, the first
build of 1.2 at commit e1e8df8 (the run record "R11: release 1.2, scan-enable trees, scan_en in the partition's
views, and the mutant bar"), where it names R11.
Sign-off slack is the sign-off command's, on its own extraction at maximum RC for setup and minimum RC for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | sign-off: partition +0.257 ns (R12; +0.496 ns at R10), top +0.287 ns (R12, on a lockup latch's path into partition 0's scan input; +0.567 ns at R11); flat timing across both levels +0.257 ns (R12) | R12 sign-off, `make check-flat-timing` |
| hold, slow and fast corners | slack >= 0 | sign-off: partition +0.086 ns (R12), top +0.100 ns (R12; both at the fast corner); flat timing +0.086 ns on register paths (R12) | R12 sign-off, `make check-flat-timing` |
| ring and scan clocks | 40 ns, five staggered shift edges | both levels timed in every mode; port skew and clock checks pass | R11 sign-off |
| scan enable | changes timed at every scan flop and clock gate | window of 0 to 18 ns in the dead cycle and the capture cycle; a buffer tree at both levels, 1.41 to 4.39 ns from the pin to all 32,664 scan flops and clock gates at the slow corner (R12; budget 5 ns, 3.53 ns at R11, 18.22 ns at R10); flat timing +15.7 ns setup (slow) and +0.621 ns hold (fast) (R12); the top's sign-off times it into the partitions through their views | R12, `make check-flat-timing`, integration notes |
| capture skew between the five scan clock pins | budget for the chip | 150 ps beyond the 50 ps hold uncertainty, signed off at the top and in flat timing; each further 50 ps cost about 0.25% of the top's cell area in hold buffers on trial T10 | R11 sign-off; integration notes, trial T10 |
| partition utilization | 66% | 65.0% routed (66.6% at R11, 65.9% at R10) | `make check-floorplan-final`, R12 |
| outline | about 6.3 mm2, 1.25:1 | partition 1,541 x 979 um (1,508,826 um2, limit 1,510,000 um2); top 3,271 x 2,617 um (8.56 mm2, limit 8,570,000 um2), 1.25:1 | R11 sign-off goals |
| plain channels | at most 25 um | 24.7 um | `make check-floorplan-final`, R11 |
| cells | about 124,000 | 119,045 synthesized (4 x 20,335 + 37,705) | R11 sign-off `synth_cells` |
| SRAMs | 28 | 28 | R11 |
| throughput | 7,960 bytes per 1,000 cycles | 7,997 | bench `test=throughput`, R11 |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check`, R06 |
| history swap | at most 300 cycles | 300, with no margin | `make check-swap-time`, R11 |
| scan | 32 chains within 10% | 32 chains of 1,007 to 1,009 flops, each flushed in simulation | `make check-chain-lengths check-scan-top`, R11 |
| scan capture | every chain captures its functional inputs | 6,339 bits of the partition and 32,264 of the top loaded, captured on all five clocks and unloaded as expected | `make check-capture-part check-capture-top`, R11 |
| supply taps | six per rail from the chip's TopMetal2 grid, north and south | six per rail, each a TopMetal2 stub to the edge with a pin in the abstract, reached without crossing the other rail | R11 |
| static IR drop, functional | 0.3% partition, 1.3% top | partition 0.062%; top 0.57% (VDD) and 0.77% (VSS) from its taps | R11 sign-off |
| static IR drop, shift | same limits | partition 0.013%; top 0.20% and 0.27% | R11 sign-off |
| electromigration | within the technology's DC current density | worst 0.36 of the limit at the top (a cell's 0.26 um Metal1 supply pin, functional at 1.25 times), 0.33 on TopMetal2 beside a tap, 0.19 on TopVia2; partition 0.24; shift under 0.1; the contact layer has no limit in the LEF and is not checked | `make check-em`, R11 |
| power | reported | partition 47.9 mW functional, 12.4 mW shift; top with its four partitions 258.7 mW functional, 83.4 mW shift (R12; estimates; the top takes each partition at R10's 48.2 mW) | R12 sign-off |
| hold buffers | under 2% of cell area per level | partition 0.76%, top 1.07% (R12; 0.84% and 1.97% at R11) | `make check-hold-area`, R12 |
| DRC and LVS | clean | both pass at both levels (the top's DRC with the partitions and the kit's SRAMs as black boxes; density not checked) | R11 sign-off |
| antennas | clean | pass at both levels | R11 sign-off |
| coverage | 90% of lines and branches | partition 99.9% and 99.5%, top 99.9% and 99.1% | R11 sign-off |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 by its own bench with mutant 23 set aside by the sign-off's rule, and 19 of 20 (R12, make and release runs); top 17 of 20 of its control logic (R12; 28 of 30 and 17 of 20 at R11) | R12 sign-off |
| gate-level runs | every run passes on both netlists | partition 22 of 22, top 18 of 18, in both configurations | R11 sign-off |
| hand-off views | stand alone and agree with sign-off | pins agree at both levels; the partition's 24 figures of every mode and corner within 0.000001 ns of its sign-off and its 6 `scan_en` checks within 0.0097 ns (tolerance 0.010 ns); the top's 24 within 0.000001 ns; the sources of the drop runs equal the laid-out taps | `make check-handoff`, R11 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in all four configurations (partition 29 checks, top 30); release runs (`signoff run --release`): SIGNOFF PASS on `lzs_part`, `lzs_part_shift` (30 checks each); the top's two not finished | R12 |

Open, not checked, or met without margin:

- The hand-off check's swapped-corner bad input (the fast corner's shift SDC read at the slow corner) reads
  0.008 ns from the good inputs on the R12 layout, under the check's 0.010 ns tolerance, so the check passes it
  and `make checks-bad` fails. It stays in and is listed in `signoff/pending`.
- The partition's functional setup at sign-off is +0.257 ns (R12), against +0.496 ns at R10, on paths from the
  swap engine select to engine 1's odd history RAM, where two 1x gates drive long wires that the sign-off's
  maximum RC reads 0.39 ns slower than the flow. Three layouts with the trees read +0.249 to +0.264 ns, so this
  is more than the noise between runs, and it is not repaired.
- The latest `scan_en` arrival is 4.39 ns at the slow corner (R12), inside the 5 ns budget by 0.61 ns; the
  partition's 1x and 2x tree buffers made it slower than R11's 3.53 ns.
- The routed ECO's buffering of SRAM outputs near their capacitance limit runs in the partition only.
- The top's functional setup at sign-off fell from +0.567 ns (R11) to +0.287 ns (R12), on a lockup latch's path
  into partition 0's scan input; it was not traced further.
- The release runs of `lzs_top` and `lzs_top_shift` at R12 had not ended when this was written, nor had the
  make's last hand-off and electromigration checks; the figures of those checks in the table are R11's.
- The integration notes' tables are still those of R11.
- Metal density and fill are not checked (TopMetal2 is 17% covered by the top's straps, under the 25% minimum,
  and fill is left to the chip). The stubs' own resistance is left out of the drop analysis (at most 0.15% by
  hand). The 300-cycle swap rests on the assumed chip memory read latency with no margin. The power, drop and
  electromigration figures are estimates from activity without cell delays.
- `scan_mode` changes are not timed. The test procedure keeps them two dead cycles away from any pulse, and its
  delay to the 20 clock muxes and reset bypasses is 0.52 to 1.65 ns at the slow corner (flat timing, R12).
- The partition's models mix two revisions of the cell library: the `scan_en` checks come from the platform's
  copy that the sign-off reads, the other arcs from the kit's later revision that the layout reads (about 20 ps
  pessimistic). The top's own hand-off models still carry no `scan_en` checks.
- At R11 the sign-off's analysis that sets mutant 23 aside had a fixed budget of 15 CPU seconds and ran out
  under load. The sign-off command on this machine now sets it aside by a rule of its own, without that
  analysis (R12: 27 of 30 in all four partition runs). With the `reset_release` run the score stays at 26 of 30,
  above the 85% bar, even where 23 counts as a survivor. Survivors 6, 19 and 21 were each tried with a test and
  cannot be shown at the top's ports.
- The electrical repair's noise estimate still flags a few reset tree nets (the partition's root net and up to
  four leaves' nets in the top's street) as nets that switching neighbours could flip; the sign-off does not
  judge that.

The run record gives the reasons.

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
font file. The release make of 1.2 ran as `scripts/no_fonts.sh make -j3 signoff SIGNOFF_ARGS=--record`.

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

# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs. The design is **not signed off**: the open items are listed in
`signoff/pending`.

<img src="runs/pictures/R05-lzs_top-place.png" width="320" alt="lzs_top placed, run R05">

## Targets and results

Figures come from run R05 (commit 73f1a48, a clean checkout through `make ci`, and the partition's whole
sign-off run at commit 69bd79a) unless the table names another source. Flow slack is the flow's own timing at
the slow corner with 5% derates; sign-off slack is the sign-off command's, on its own extraction.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | partition: sign-off -0.008 ns (one endpoint), flow +0.644 ns routed; top: flow +0.480 ns placed | R05 |
| hold, slow and fast corners | slack >= 0 | partition: sign-off -0.015 ns at the fast corner (one input register), -0.028 ns in shift; top not routed | R05 |
| ring and scan clocks | 40 ns, five staggered shift edges | partition timed in every mode; port skew in shift 1.37 ns against 1.2 | R05 |
| partition utilization | 66% | 61.9% placed | R05 |
| outline | about 6.3 mm2, 1.25:1 | 8.56 mm2 (3,271 x 2,617 um), 1.25:1 | R05 |
| plain channels | at most 25 um | 24.5 um | R05 |
| cells | about 124,000 | 119,091 (4 x 20,341 + 37,727 synthesized) | R05 |
| SRAMs | 28 | 28 | R05 |
| throughput | 7,960 bytes per 1,000 cycles | 7,997 | bench `test=throughput`, R05 |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check`, R05 |
| history swap | at most 300 cycles | 300 | `make check-swap-time`, R05 |
| scan | 32 chains within 10% | 32 chains of 1,007 to 1,009 flops | R05 |
| static IR drop | 0.3% partition, 1.3% top | partition passes (0.051% in R04); top not measured | R05, R04 |
| hold buffers | under 2% of cell area per level | partition 0.84%; top not routed | `make check-hold-area` |
| DRC and LVS | clean | partition: LVS passes, DRC 10 M1.e markers (fixed in the flow since, not yet rerun) | R05 |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30, partition 24 of 30; control logic passes at both | R05 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL, 21 checks passed; top: lock, design, bench, mutants and early only | R05 |

The design is not signed off. `signoff/pending` lists every open item with its figure.

## Building and testing

The test command is `make ci` (about 35 minutes). It runs, in order: the sign-off command's lock, design,
bench and mutant checks at both levels, the engine-level checks, the unit benches, the flow at full size (the
partition through routing and GDS, the top through placement), the floorplan and scan check of each placed
level, early sign-off of each placed level, the routed partition's router violations and slack, the
project's own reset, scan, chain-length and swap-time checks with their bad inputs, and the equivalence of each
level's last netlist with the RTL. A failing step that `signoff/pending` lists under its own name is counted
as open. `make signoff` needs the top routed, which is not finished yet.

| target | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the protocol models (outside CI) |
| `make engine-check`, `make unit-check` | engine-level and unit benches |
| `make synth-part place-part` | partition synthesis and placement |
| `make cts-part route-part final-part views-part` | partition clock tree, routing, GDS and timing views |
| `make synth-top place-top` | top synthesis and placement |
| `make check-reset-part`, `check-scan-top`, `check-swap-time` and the other `check-*` targets | the project's own checks |
| `make equiv-part`, `make equiv-top` | equivalence of the last netlist with the RTL |
| `make signoff` | every level from a clean build, then the sign-off command |
| `make views` | hand-off views of both routed levels under `build/handoff` |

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

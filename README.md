# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs. The design is **not signed off**: the open items are listed in
`signoff/pending` and `tb/pending`.

<img src="runs/pictures/R03-lzs_top-place.png" width="320" alt="lzs_top placed, run R03">

## Targets and results

Figures come from run R03 (commit 5a8a028, a clean checkout through `make ci`) unless the table names another
source. Slack figures are the flow's own timing at the slow corner with 5% derates; sign-off's extraction and
timing have not run on these layouts yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | partition routed +0.197 ns, top placed -0.030 ns | R03 |
| hold | slack >= 0, fast corner too | partition routed +0.070 ns at the slow corner; fast corner not timed | R03 |
| ring and scan clocks | 40 ns | constrained in every mode, early sign-off passes; not timed after routing | R03 |
| partition utilization | 66% | 64.2% placed | R03 |
| outline | about 6.3 mm2, 1.25:1 | 8.41 mm2 (3,243 x 2,594 um), 1.25:1 | R03 |
| plain channels | at most 25 um | 24.5 um | R03 |
| cells | about 124,000 | 117,772 (4 x 20,243 + 36,800 synthesized) | R03 |
| SRAMs | 28 | 28 | R03 |
| throughput | 7,960 bytes per 1,000 cycles | 7,996 | bench `test=throughput`, R03 |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check`, R03 |
| history swap | at most 300 cycles | 300 | `make check-swap-time` |
| scan | 32 chains within 10% | 32 chains of 1,008 to 1,010 flops | R03 |
| static IR drop | 0.3% partition, 1.3% top | partition 0.051%; top not measured | R04 |
| hold buffers | under 2% of cell area per level | not measured on routed layouts | |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL, 18 checks passed; top: only lock, design, bench, mutants and early | R04, R03 |

## Building and testing

The test command is `make ci`. It runs, in order: the sign-off command's lock, design and bench checks at
both levels, the engine-level checks, the unit benches, the flow of both levels at full size as far as it
reaches, the floorplan and scan check of each placed level, early sign-off of each placed level, and the
equivalence of the last netlist with the RTL. A failing step that `signoff/pending` lists under its own name
is counted as open.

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

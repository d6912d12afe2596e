# Fernleybrook-LZC

The stateful LZS compression subsystem of a branch-office VPN processor, hardened in IHP SG13G2 at 125 MHz.
Eight engines each compress one byte per cycle for the tunnels resident in them, and a context manager swaps
2 KB tunnel histories with chip memory over AXI4 when another tunnel needs an engine. It is built in two
levels: `lzs_part`, a partition with two engines and six SRAMs that is placed four times, and `lzs_top`, the
context manager with its four SRAMs. The design is **not signed off**: the open items are listed in
`signoff/pending` and `tb/pending`.

<img src="runs/pictures/R02-lzs_top-place.png" width="300" alt="lzs_top placed (run R02)">

## Targets and results

Figures come from commit 396b282 and the runs named in the table (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.0 ns, setup slack >= 0 | placed: +0.717 ns partition, -0.099 ns top | R02 |
| hold at the fast corner | slack >= 0 | not measured: no clock tree yet | |
| ring and scan clocks | 40 ns | constrained in every mode; not yet timed after routing | |
| partition utilization | 66% | 61.4% at placement | R02 |
| outline | about 6.3 mm2, 1.25:1 | 7.96 mm2, 1.02:1 | R02 |
| cells | about 124,000 | 141,815 (4 x 26,767 + 34,747) | R02 |
| SRAMs | 28 | 28 | R02 |
| throughput | 7,960 bytes per 1,000 cycles | 7,996 | bench `test=throughput` |
| latency, byte to token output | at most 13 cycles | 11 | `make engine-check` |
| history swap | at most 300 cycles | 292 by analysis of the swap unit; top-level check not yet run | |
| scan | 32 chains within 10% | not yet stitched | |
| static IR drop | 0.3% partition, 1.3% top | not measured | |
| hold buffers | under 2% of cell area per level | not measured | |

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
| `make synth-part place-part views-part` | partition synthesis, placement and timing views |
| `make synth-top place-top` | top synthesis and placement |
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

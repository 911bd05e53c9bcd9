# Lappet-PDAF

Lappet-PDAF is the phase-detect autofocus tracking engine of a camera
processor. It takes phase-detect line pairs over AXI4-Stream, measures the
defocus of each of 512 AF windows by a 32-shift SAD search with parabolic
subpixel interpolation, sums it over a firmware zone weighted by confidence,
and runs a fixed-point position-velocity-acceleration Kalman filter that gives
the lens target for the next exposure. It is built on ASAP7 at 1.0 GHz as four
mirrored copies of one hardened correlation partition (`pdaf_part`) around a
crossbar spine (`pdaf_top`), with 24 SRAMs.

![Placed top level: four partitions around the spine, the notch at the south](doc/images/pdaf_top_placed.png)

![Routed partition (run part-route-3): strip banks on the north edge, history banks at the south, pins on the east edge's south half](doc/images/pdaf_part_routed.png)

![Routed top (run top-route-4): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status: not signed off.** The RTL is frozen at commit `311c122`. The
partition is signed off: its full sign-off run gives SIGNOFF PASS with all 27
checks passing (run signoff-part-4, database of run part-route-4, flow of
commit `6ebce02`). The top is routed against the routed partition and has no
full sign-off run yet. A partial run on its route stage's database (run
signoff-top-3, without DRC and the function checks) passes slack and clocks
and fails data slew, routing, LVS and IR drop; see "What is closed and what is open"
below. Sign-off is the installed `signoff` command, which the project needs
and does not contain. Only its SIGNOFF PASS counts as signed off.

The partition's figures come from runs part-route-4 and signoff-part-4 (RTL
of commit `311c122`, flow of commit `6ebce02`). The top's come from runs
top-route-5 and signoff-top-3 (same commits and `e912df0`), and flat timing from run
flat-timing-2 on the top's route stage database without the ECO. The partition's bench and mutant
figures come from commit `220db31` (run mutants-4), and the latency figures
from commit `311c122`. The build folder was lost twice with the
machine, and every database was rebuilt from committed files in this
session's runs. A dry run of CI (`.ci/run` in a clean clone with an
empty HOME) passed all 16 steps on commit `aaa6b7f` in 28 minutes. The
commits after it change only run records, the README and `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup +9.86 ps in func, +3,159.9 ps in shift; top alone: +10.2 ps (route stage's database, partial run); flat across the hierarchy: -85.4 ps on 13 `scan_in` paths into the copies' scan inputs, the farthest-bank path +298.4 ps at its worst stage | `signoff-part-4`, `signoff-top-3`, `flat-timing-2` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +4.92 ps in both modes; top alone: +2.9 ps; flat: -1.5 ps on 1 endpoint (partition read data into the crossbar), the farthest-bank path +4.2 ps | `signoff-part-4`, `signoff-top-3`, `flat-timing-2` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 29.4 ps at SS, 20.4 ps at TT, 14.6 ps at FF (sign-off's limit 50 ps); top within 18.8 ps | `signoff-part-4`, `signoff-top-3` |
| Clock slew | 60 ps | partition: 44.5 ps at TT; top 47.5 ps | `signoff-part-4`, `signoff-top-3` |
| Data slew | 0.32 ns | partition: 0.291 ns at SS; top 0.357 ns on 61 crossbar pins at SS without the ECO (miss) | `signoff-part-4`, `signoff-top-3` |
| Routing violations, DRC, LVS | none | partition: 0, 0 on 65 of 324 windows, clean; top: 0 at the router, 58 at sign-off at the copies' inner corners, DRC not run, 2 shorts (miss) | `signoff-part-4`, `signoff-top-3` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.2% routed (sign-off counts 53.6%) | `make utilization`, `part-route-4` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` |
| SLVT share of cells | 35% at each level | partition 10.9% routed; spine 16.2% placed | `make slvt-share`, `part-route-4`, `top-route-5` |
| Cells, partition | 48,000 ceiling | 52,065 at synthesis (miss) | `part-route-4` |
| Cells, spine | 32,000 ceiling | 41,387 at synthesis (miss) | `top-route-5` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top | partition VSS 0.472%, VDD 0.469%; top VSS 2.93%, VDD 2.80% (miss) | `signoff-part-4`, `signoff-top-3` |
| Power on the workload | \- | partition 46.9 mW; top 202.9 mW | `signoff-part-4`, `signoff-top-3` |
| Mutants caught | 85% of 30, 70% of 20 control | partition 30 of 30 and 20 of 20 with the history bench (95% control by the top bench alone); top 27 of 30 and 19 of 20 | `mutants-4`, `mutants-3` |
| Coverage | 90% lines and branches | top 97.0% lines, 96.1% branches; partition 99.1% and 99.0% | sign-off `coverage`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4 on the routed database of run part-route-4; top 20 of 20 on the routed database of run top-route-5, without the ECO | `make scan-flush` |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency and four-state benches, the partition flow through
global placement and scan stitching with the floorplan check and the scan
flush, the top's synthesis, and `signoff run --early` at both levels. It
needs the installed `signoff` command, ORFS at `$FLOW_HOME` with ASAP7 at
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest and numpy.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top, and runs the project's own checks: scan
flush, four-state run, flat timing, latency table, utilization and channel
width, SLVT share and IR split. It prints each step's result and the number
of failures.

| Command | What it does |
|---|---|
| `make part-place` | partition: synthesis, floorplan and power grid, placement, scan, detailed placement |
| `make part-abstract` | partition LEF and timing views from placement, for the top's synthesis and placement |
| `make part-views-grt` | partition views from the global route, with estimated wires, so that the top's clock tree can start early (not the signed-off views) |
| `make part-views` | partition clock tree, global and detailed routing, ECO, final database and GDS, and its views for the top, one session per corner |
| `make top-place` | top: synthesis, floorplan with the four copies and the notch, placement |
| `make top-gds` | top clock tree, routing, ECO, final database and the GDS with the four copies |
| `make scan-flush` | scan shift simulation through every chain at both levels |
| `make flat-timing`, `make utilization`, `make slvt-share`, `make ir-split` | the project's own measurements (doc/measurements.rst) |
| `make latency` | lane-to-bank latency table and row times (build/latency/latency_table.txt) |
| `make vectors` | expected values in tests/cases from the reference model |

Build products go to `build/`. Stages rerun when the content of their inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs and of the clock-gate cell |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | top-level bench (`pdaf_tb.sv`) and unit benches (`tb/unit/`) |
| `tests/` | latency, four-state and scan flush benches, vector generator, `cases/` |
| `flow/` | constraints by mode, flow settings, the Tcl stages and `measure/` |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, verification, measurements, design review |
| `runs/` | run table and records |

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL at
both levels, frozen at `311c122`, the top-level bench (eight runs, all passing
on the RTL at both levels) and the partition's history handshake bench, the
latency table, mutants and coverage in CI, the constraints with the
partition's port budgets, scan stitching and the scan flush at both levels,
the partition's fixed outline (172.632 um, 53.2% routed), and the partition
itself: routed, streamed to GDS and signed off with SIGNOFF PASS (run
signoff-part-4). The top is placed around the fixed outline, clocked against
the routed partition with hold repaired one corner at a time, routed without
violation (run top-route-5), and its GDS is assembled with the four copies.

Open:

- The top's ECO (run top-route-5) repaired 61 data slew misses on crossbar
  pins, routed every net again without violation and then stopped, since 24
  new nets had no guides and stayed unrouted. The ECO now runs a full global
  route after removing the wires and checks that every net has guides (the
  global route was tried, the detailed route was not). The top's database
  and GDS in this session come from the route stage without the ECO, taken
  through the final stage's commands by hand.
- The top has no full sign-off run on its current layout. Run
  signoff-top-3 judged the route stage's database without DRC, gate
  simulation, equivalence, the RTL match, the bench, coverage and mutants,
  for want of time. Slack, clocks, grid, power and the rest of what it ran
  pass. It fails data slew (0.357 ns on 61 crossbar pins, which the ECO
  repairs), routing and LVS (58 violations and 2 shorts of top wires against
  the copies' shapes at their inner corners, cause not yet found), and IR
  drop (VSS 2.93% and VDD 2.80% against 2.5%, peaks inside two copies).
  Each is in `signoff/pending`.
- Flat timing across the hierarchy (run flat-timing-2, in `signoff/pending`):
  setup -85.4 ps on 13 `scan_in` paths into the copies' scan inputs in the
  functional mode, and hold -1.5 ps on one partition read data path into the
  crossbar, on the top's database without the ECO.
- `make signoff` has not been run through from a clean checkout. This
  session's stage times, with nothing else routing, give about 2 hours for
  the partition and 3.5 hours for the top (route 88 minutes, ECO route 79),
  plus sign-off.
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- A history bank counts 2.819 mW in power and IR drop against the
  specification's 1 mW (doc/plan.rst, Power).
- Two known limitations after an abandoned frame, given in doc/plan.rst,
  Frames and settings.
- A mutant caught by the `resets` run (a lane carry not cleared at reset)
  depends on the reset landing in one window; a change of lane timing by more
  than about eight cycles could let it survive while the test still passes.
- The history handshake bench counts for sign-off's mutant and coverage
  checks but not at a release, where the top bench alone binds (95% of the
  control mutants).

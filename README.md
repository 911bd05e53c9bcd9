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

**Status: not signed off.** The RTL is frozen at commit `311c122`. Both
levels are placed with clock trees and hold repair, and both were routed
globally without overflow. Detailed routing, the GDS and the full sign-off
runs are not complete at either level; see "What is closed and what is open"
below. Sign-off is the installed `signoff` command, which the project needs
and does not contain; only its SIGNOFF PASS counts as signed off.

The partition's flow figures below come from run part-route-2 (RTL of
commit `311c122`, flow of commit `10a67af`), the top's from runs top-place-3,
top-route-2 and top-route-3 (RTL of commit `2009584`, which differs from the
frozen RTL only in assertion code), and the bench, latency and mutant figures
from commit `311c122`. The partition's layout predates the synthesis change
of commit `ef36d1f`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner | 1.0 GHz | partition: +9.2 ps after the clock tree before hold repair, -37.2 ps at global route after repair (input ports), +3.9 ps after the hold-cell trim on the clock-tree database | `part-route-2` |
| Setup and hold with extracted parasitics, SS and FF, both modes | no negative slack | not run: no routed layout has reached sign-off | open |
| Port registers at the mean clock arrival | 5% or 30 ps | partition -16.1 to +36.3 ps at SS with estimated wires | `part-route-2` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition utilization | 54% | 55.2% placed and 60.0% after hold repair, of a 159.570 um square core (outline 161.880 um) | `make utilization`, `part-route-2` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` |
| SLVT share of cells | 35% at each level | partition 13.0% placed, 9.9% after hold repair; spine 15.8% placed | `make slvt-share`, `part-route-2` |
| Cells, partition | 48,000 ceiling | 51,143 at synthesis (miss) | `part-route-2` |
| Cells, spine | 32,000 ceiling | 41,884 (miss) | synthesis |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top | not run | open |
| Mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 19 of 20; partition 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | top 97.0% lines, 96.1% branches; partition 99.1% and 99.0% | sign-off `coverage`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4, top 20 of 20 (placed databases) | `make scan-flush` |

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
on the RTL at both levels), the latency table, mutants and coverage in CI, the
constraints with the partition's port budgets, scan stitching and the scan
flush at both levels, placement and clock trees of both levels, and a global
route without overflow at both levels.

Open:

- Detailed routing has not finished at either level, so there is no routed
  database, GDS, full sign-off run or flat timing report yet. At the
  partition the router's first iteration left 24,560 violations, mostly on M2
  and M3, and each later iteration took about an hour (run part-route-2).
- Deliverables of the first full pass not reached: the ECO stage on a routed
  database, the assembled GDS and the routed pictures, IR drop, DRC and LVS,
  and `make signoff` from a clean checkout.
- The partition's `rtl` check fails on register names, because synthesis
  widens the lanes' arrays into single memory words (listed in
  `signoff/pending`).
- The partition's outline follows the synthesized area; it must be held fixed
  before the top is placed again (doc/plan.rst, RTL freeze).
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- A history bank counts 2.819 mW in power and IR drop against the
  specification's 1 mW (doc/plan.rst, Power).
- Two known limitations after an abandoned frame, given in doc/plan.rst,
  Frames and settings.
- A mutant caught by the `resets` run (a lane carry not cleared at reset)
  depends on the reset landing in one window; a change of lane timing by more
  than about eight cycles could let it survive while the test still passes.

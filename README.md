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

![Routed top (run top-route-6): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status: the partition signed off at the current RTL; the top signed off
at the frozen RTL only, its build at the current RTL under way; issue 3
open.** The RTL was frozen at commit `311c122` and changed twice since, each
for a failing test (doc/plan.rst, RTL changes after the freeze):

- commit `99d94cd`, `pdaf_top.sv`: the spine is held in reset until the
  partitions leave it, since a port-level test (`make reset-pulse`) found
  that a short core reset left the lanes one word off and that a beat taken
  in the first cycle after a reset was lost;
- commit `89e64ba`, `axil_regs.sv`: the AXI4-Lite handshake outputs are
  held low while the register file is in reset, since sign-off's gate
  simulation found a power-up `bvalid` at the first `axil_clk` edge after
  reset (run make-signoff-2); `make powerup` now plays the bench from random
  power-up states in CI.

Two timing exceptions joined the top's functional constraints, each with a
proof or a bench assertion that is seen to fail on a bad input (doc/plan.rst,
Constraints after the freeze): no setup check from `scan_in`, and none from
the register file's reset registers to the handshake outputs that they hold
low.

- Partition: SIGNOFF PASS with all 28 checks at commit `89e64ba` (run
  signoff-part-5, database of run part-route-4, rebuilt byte for byte from
  a clean checkout in run make-signoff-1).
- Top: SIGNOFF PASS with all 29 checks at the frozen RTL (run
  signoff-top-6). At the current RTL, run make-signoff-3 routed it with no
  violation (setup +3.2 ps at SS after routing); its ECO, final stage,
  sign-off and the flat timing had not finished when this README was
  written, so the current top has no signed-off database yet.
- Flat timing across the hierarchy, which sign-off does not do, missed setup
  by 50.5 ps on 6 `scan_in` paths (now under the exception above) and hold
  by 5.7 ps on 52 on the databases of signoff-top-6 (run flat-timing-3);
  the hold row stays in `signoff/pending` until flat timing judges the
  current top.

See "What is closed and what is open" below. Sign-off is the installed
`signoff` command, which the project needs and does not contain. Only its
SIGNOFF PASS counts as signed off.

The partition's figures come from runs part-route-4 and signoff-part-5 (RTL
of commit `89e64ba`, partition flow of commit `6ebce02`), repeated by run
make-signoff-1. The top's come from runs top-route-6 and signoff-top-6 (RTL
of commit `311c122`, flow of commit `d1b4036`, partition views written again
at commit `e35fd8d`), and flat timing from run flat-timing-3 (commit
`403c403`). The bench and mutant figures come from commit `89e64ba` (CI's
top bench run and run signoff-part-5), and the latency figures from commit
`89e64ba` (`make latency`, unchanged since commit `311c122`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup +9.86 ps in func, +3,159.9 ps in shift; top alone: +8.9 ps in func, +4,525 ps in shift; flat across the hierarchy: -50.5 ps on 6 `scan_in` paths into the copies' scan inputs in func (miss), the farthest-bank path +228.9 ps at its worst stage | `signoff-part-4`, `signoff-top-6`, `flat-timing-3` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +4.92 ps in both modes; top alone: +2.0 ps; flat: -5.7 ps on 52 endpoints (copies' port registers into the crossbar), the farthest-bank path -0.019 ps (miss) | `signoff-part-4`, `signoff-top-6`, `flat-timing-3` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 29.4 ps at SS, 20.4 ps at TT, 14.6 ps at FF (sign-off's limit 50 ps); top: within 16.6 ps at SS, 9.8 ps at TT, 8.7 ps at FF | `signoff-part-4`, `signoff-top-6` |
| Clock slew | 60 ps | partition: 44.5 ps at TT; top 48.5 ps | `signoff-part-4`, `signoff-top-6` |
| Data slew | 0.32 ns | partition: 0.291 ns at SS; top 0.304 ns at SS | `signoff-part-4`, `signoff-top-6` |
| Routing violations, DRC, LVS | none | partition: 0, 0 on 65 of 324 windows, clean; top: 0, 0 on 296 of 1,476 windows, clean (metal traced to the pins; ASAP7 has no LVS deck) | `signoff-part-4`, `signoff-top-6` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.2% routed (sign-off counts 53.6%) | `make utilization`, `part-route-4` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` |
| SLVT share of cells | 35% at each level | partition 10.9%, spine 14.0%, both routed | `make slvt-share`, `part-route-4`, `top-route-6` |
| Cells, partition | 48,000 ceiling | 52,065 at synthesis (miss) | `part-route-4` |
| Cells, spine | 32,000 ceiling | 41,387 at synthesis (miss) | `top-route-5` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top, 3% in all | partition VSS 0.472%, VDD 0.469%; top VSS 1.712%, VDD 1.664%; in all 2.183% and 2.133% | `signoff-part-4`, `signoff-top-6`, `make ir-split` |
| Power on the workload | \- | partition 46.9 mW; top 203.0 mW | `signoff-part-4`, `signoff-top-6` |
| Mutants caught | 85% of 30, 70% of 20 control | partition 30 of 30 and 20 of 20 with the history bench (95% control by the top bench alone); top 27 of 30 and 19 of 20 (survivors 6, 33, 104), the same at commit `89e64ba` | `mutants-4`, `signoff-top-6`, CI top bench at `89e64ba` |
| Coverage | 90% lines and branches | top 97.0% lines, 96.1% branches; partition 99.1% and 99.0% | sign-off `coverage`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4 on the routed database of run part-route-4; top 20 of 20 on the final database of run top-route-6 | `make scan-flush` |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency, four-state, core reset pulse and power-up
state benches (the last with three bad cases), the
register probe bench (tests/probe, with its two bad cases), the partition
flow through
global placement and scan stitching with the floorplan check and the scan
flush, the top's synthesis, and `signoff run --early` at both levels. It
needs the installed `signoff` command, ORFS at `$FLOW_HOME` with ASAP7 at
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest and numpy.

`make signoff` rebuilds both levels to GDS, checks that the top's feed
points in `signoff/pdaf_top.toml` are those that its grid step wrote
(`flow/power_sources.py`), runs `signoff run` on the
partition and then on the top, and runs the project's own checks: scan
flush, four-state run, flat timing, latency table, utilization and channel
width, SLVT share, IR split and the scan input proof. Steps run side by side where they allow
(`scripts/run_steps.py`: the partition's sign-off beside the top's build,
within 15 cores), each into its own log under `build/steps/`. It prints each
step's result and the number of failures; a step whose inputs failed counts
as failed.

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
| `make reset-pulse` | core reset pulses in mid-traffic, judged at the ports |
| `make powerup` | the top bench's eight tests from four power-up states, with the checks behind the handshake exception |
| `make scan-in-proof` | the proof behind the scan input exception, on the routed netlists |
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
both levels (frozen at `311c122`, two changes since at `99d94cd` and
`89e64ba`, each with its failing test in doc/plan.rst, RTL changes after the
freeze), the top-level bench (eight runs, all passing on the RTL at both
levels and from four power-up states each), the partition's history
handshake bench, the top's register probe, the core reset pulse test and
the power-up state test, the latency table, mutants and coverage in CI, the
constraints with the partition's port budgets and the two exceptions with
their proofs, scan stitching and the scan flush at both levels, the
partition's fixed outline (172.632 um, 53.2% routed), the partition
(routed, streamed to GDS, rebuilt byte for byte from a clean checkout in
run make-signoff-1, SIGNOFF PASS at the current RTL in run signoff-part-5),
and the top at the frozen RTL: routed without violation, its GDS assembled
with the four copies, and SIGNOFF PASS in run signoff-top-6 with IR drop
within its split at both levels.

Open:

- The top at the current RTL has no signed-off database yet. Run
  make-signoff-3 (the partition's stages reused from run make-signoff-1,
  the top built from synthesis) routed it with no violation; its ECO added
  73 hold buffers at FF and so routes every net again (about 80 minutes),
  and its final stage, GDS, sign-off, flat timing and IR split were still
  to come when this was written.
- The ECO routes every net again when it adds any cell. Routing only the
  changed cells' nets among the kept wires was tried on run make-signoff-2's
  database (run eco-test): the router took up every net that has a guide,
  reached 270 violations at 30% of its first pass in 8 minutes and 17.5 GB,
  and was stopped; the trial was dropped.
- Flat timing across the hierarchy (run flat-timing-3, `signoff/pending`):
  hold -5.7 ps on 52 paths from the copies' port registers into the
  crossbar, the farthest-bank path's data input stage among them at
  -0.019 ps, where the top alone met +2.0 ps. The cause is that the
  partition's views give max-delay arcs, 3.1 to 4.8% longer than the
  min-delay paths; the top's hold repairs now derate the views' early delays
  to 0.90 (commit `e024efd`), which flat timing has yet to judge on the
  current top. The setup miss of that run, -50.5 ps on 6 `scan_in` paths in
  the functional mode, now falls under the scan input exception (commit
  `70b6869`, proof `make scan-in-proof`).
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- A history bank counts 2.819 mW in power and IR drop against the
  specification's 1 mW (doc/plan.rst, Power).
- Two known limitations after an abandoned frame, given in doc/plan.rst,
  Frames and settings.
- Three mutants of the top's draw survive the top bench (runs signoff-top-4
  and signoff-top-6), and no test at the ports is known that catches them:
  survivors 6 and 33 change no port, and survivor 104 (lane 1's void flag in
  `u_part_ne` toggling between loads, read always on an odd edge) gave the
  same ports in every cycle as the RTL in all eight runs and a random stress
  (doc/verification.rst, Register probe). The register probe (tests/probe,
  in CI with bad cases for 33 and 104, outside sign-off's mutant check since
  sign-off's bench may not reach inside the design) catches scratch copies
  of all three.
- The top-level bench's `resets` run plays the same scene in every frame,
  so it did not see the lost first beat that the core reset pulse test
  found; it was left as it is, and the reset pulse test covers that case.
- A mutant caught by the `resets` run (a lane carry not cleared at reset)
  depends on the reset landing in one window; a change of lane timing by more
  than about eight cycles could let it survive while the test still passes.
- The history handshake bench counts for sign-off's mutant and coverage
  checks but not at a release, where the top bench alone binds (95% of the
  control mutants).
- DRC is judged on sign-off's draw of windows (296 of 1,476 at the top, 65 of
  324 in the partition); the rest of the die was not checked.

CI note: a dry run of CI (`.ci/run` in a clean clone of commit `0971029`,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 29 minutes, the power-up state test and its three bad cases among
them. The commits after it change only run records and the README.

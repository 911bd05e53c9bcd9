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

![Routed partition (run make-signoff-11): strip banks on the north edge, history banks at the south, pins on the east edge's south half](doc/images/pdaf_part_routed.png)

![Routed top (run make-signoff-11): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status (figures from run make-signoff-11: the partition built from a clean
checkout of commit `89c1242`, the top and every later step at commit
`d398bc2`, whose partition inputs are the same files): the top passes every
check of sign-off but `levels` (run signoff-top-16: SIGNOFF FAIL only
because the partition's report is FAIL, and because its two pending rows
for FF data slew no longer fail and are now removed); the partition is
SIGNOFF FAIL on one scan hop's hold, -14.9 ps at FF (run signoff-part-14;
the second ECO pass below mends it), while its two earlier misses are met: port registers within
36.8 ps of the mean at SS against 50 ps, and VDD drop 0.256% against 0.5%.
Flat timing meets setup and fails hold on that hop in each copy (run
flat-timing-11); the IR split passes. Commit `361bfd8` adds a second ECO
pass to the partition's flow, and run make-signoff-12 at that commit built
the partition again and signed it off: SIGNOFF PASS (run signoff-part-15,
hold +6.19 ps at FF, setup +17.48 ps). Its timing views changed, so the top
reruns from its tree stage, and that run was stopped before it (about three
hours with its sign-off): the top has not been built and signed off against
the two-pass partition, and no run has given SIGNOFF PASS at both levels
together since run make-signoff-8 at commit `8a1ad16`.**
The RTL was frozen at commit
`311c122` and changed four times since, each for a failing test or a
report (doc/plan.rst, RTL changes after the freeze):

- commit `99d94cd`, `pdaf_top.sv`: the spine is held in reset until the
  partitions leave it, since a port-level test (`make reset-pulse`) found
  that a short core reset left the lanes one word off and that a beat taken
  in the first cycle after a reset was lost;
- commit `89e64ba`, `axil_regs.sv`: the AXI4-Lite handshake outputs are
  held low while the register file is in reset, since sign-off's gate
  simulation found a power-up `bvalid` at the first `axil_clk` edge after
  reset (run make-signoff-2); `make powerup` now plays the bench from random
  power-up states in CI.
- commit `caec23a`, `sram_128x64.sv`: each history bank's clock passes a
  clock gate (ICGx1) enabled by the bank's read or write, since the power
  report of run signoff-part-10 counted 2.819 mW a history bank against the
  specification's 1 mW; `make bank-power` (a step of `make signoff`) now
  checks every bank's power on the workload.
- commit `17c0f7b`, `axil_regs.sv`, `zone_accum.sv`, `kalman.sv`,
  `pdaf_top.sv`: the settings slot moves on only past a complete frame, and
  the zone sum voids a row by the writer's close mark instead of a two-bit
  frame number, since frame starts soon after a complete frame gave it a
  wrong lens target or none (bench runs `settings_short`,
  `settings_short_1500` and `abandon_burst`, which fail on commit
  `74e6c07`).

Two timing exceptions joined the top's functional constraints, each with a
proof or a bench assertion that is seen to fail on a bad input (doc/plan.rst,
Constraints after the freeze): a two-cycle setup multicycle from `scan_in`
into `core_clk` registers, and no setup check from the register file's reset
registers to the handshake outputs that they hold low.

- Partition at commit `361bfd8`: SIGNOFF PASS (run signoff-part-15,
  database of run make-signoff-12, with the second ECO pass): 26 checks
  pass; setup +17.48 ps at SS, hold +6.19 ps at FF, port registers within
  35.4 ps of the mean, VDD drop 0.257%.
- Partition: SIGNOFF FAIL at commit `89c1242` (run signoff-part-14,
  database of run make-signoff-11): 23 checks pass; `slack` fails on hold
  at one endpoint in both modes (-14.86 ps at FF, -13.22 ps at TT,
  -11.89 ps at SS, the scan hop `wr_data_q[77]/QN` to
  `ln_rsp_data_q[59]/SI`), now pending; `clocks` and `ir` fail only on
  their pending rows, which no longer fail and are removed. Setup
  +15.73 ps at SS, 43.361 mW.
- Top: SIGNOFF FAIL at commit `d398bc2` (run signoff-top-16, database of
  run make-signoff-11): 26 checks pass; `electrical` fails only on its two
  pending rows, which no longer fail and are removed (data slew 0.3137 ns
  at FF, 0.2999 ns at SS), and `levels` on the partition's FAIL. Setup
  +7.08 ps at SS, hold +2.48 ps at FF and +20.1 ps at SS, shift setup
  +1,654 ps (`scan_en` to an SE pin, now timed), clock slew 32.6 ps at
  TT, IR drop 1.583%, 188.9 mW. The hold margin is thin.
- Flat timing across the hierarchy met setup (+7.1 ps at SS, +127.7 ps in
  shift) and failed hold at FF on the partition's hop in all four copies
  (-14.9 ps, run flat-timing-11); the farthest-bank paths +354.8 ps setup
  and +9.7 ps hold at their worst stage; the IR split passes (VDD 1.795%,
  VSS 1.819% in all).

See "What is closed and what is open" below. Sign-off is the installed
`signoff` command, which the project needs and does not contain. Only its
SIGNOFF PASS counts as signed off.

All figures in the table below come from run make-signoff-11 (runs
signoff-part-14 and signoff-top-16, flat timing run flat-timing-11, and its
steps' logs), unless a row names another run; the latency figures come from
`make latency`, unchanged since commit `311c122`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup +17.48 ps in func, +830.5 ps in shift (signoff-part-15; +15.73 ps in signoff-part-14); top alone: +7.08 ps in func, +1,654.3 ps in shift; flat across the hierarchy: +7.1 ps, +127.7 ps in shift, the farthest-bank paths +354.8 ps at their worst stage | `signoff-part-15`, `signoff-top-16`, `flat-timing-11` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +6.19 ps in both modes with the second ECO pass (signoff-part-15; -14.86 ps on one scan hop in signoff-part-14); top alone: +2.48 ps at FF, +20.1 ps at SS; flat at FF: -14.9 ps on the one-pass partition's hop in each copy (miss), the farthest-bank paths +9.7 ps | `signoff-part-15`, `signoff-part-14`, `signoff-top-16`, `flat-timing-11` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 36.8 ps at SS, 28.3 ps at TT, 23.6 ps at FF (sign-off's limit 50 ps); top: within 18.8 ps at SS, 15.3 ps at TT, 13.7 ps at FF | `signoff-part-14`, `signoff-top-16` |
| Clock slew | 60 ps | partition: 47.3 ps at TT; top 32.6 ps at TT | `signoff-part-14`, `signoff-top-16` |
| Data slew | 0.32 ns | partition: 0.2732 ns at SS, 0.2604 ns at FF; top 0.2999 ns at SS, 0.3137 ns at FF | `signoff-part-14`, `signoff-top-16` |
| Routing violations, DRC, LVS | none | partition: 0, 0 on 65 of 324 windows, clean; top: 0, 0 on 296 of 1,476 windows, clean (metal traced to the pins; ASAP7 has no LVS deck) | `signoff-part-14`, `signoff-top-16` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.3% routed | `make utilization` in `make-signoff-11` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` in `make-signoff-11` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` in `make-signoff-11` |
| SLVT share of cells | 35% at each level | partition 10.8%, spine 12.4%, both routed | `make slvt-share` in `make-signoff-11` |
| Cells, partition | 48,000 ceiling | 52,069 at synthesis (miss) | `signoff-part-14` |
| Cells, spine | 32,000 ceiling | 40,907 at synthesis (miss) | `signoff-top-16` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top, 3% in all | partition VSS 0.236%, VDD 0.256%; top VSS 1.583%, VDD 1.539%; in all 1.819% and 1.795% | `signoff-part-14`, `signoff-top-16`, `make ir-split` in `make-signoff-11` |
| Power on the workload | \- | partition 43.4 mW; top 188.9 mW | `signoff-part-14`, `signoff-top-16` |
| SRAM power on the workload | 4 mW a strip bank, 1 mW a history bank | strip banks 4.006 mW each; history banks 0.997 and 1.004 mW | `make bank-power` in `make-signoff-11` |
| Mutants caught | 85% of 30, 70% of 20 control | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (survivors 5, 34 and 104) | `signoff-part-14`, `signoff-top-16` |
| Coverage | 90% lines and branches | top 97.7% lines, 96.8% branches; partition 99.1% and 99.0% | `signoff-top-16`, `signoff-part-14`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4, top 20 of 20, on the final databases of run make-signoff-11 | `make scan-flush` in `make-signoff-11` |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency, four-state, core reset pulse and power-up
state benches (the last with three bad cases), the
register probe bench (tests/probe, with its three bad cases), the partition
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
as failed. From a clean checkout it took about five hours in run
make-signoff-5 (partition 99 minutes, its sign-off 22 minutes beside the
top's build, top 166 minutes, top sign-off 31 minutes), peak memory about
24 GB in the top's routes. `make signoff RECORD=1` writes the sign-off
figures to runs/signoff.csv.

| Command | What it does |
|---|---|
| `make part-place` | partition: synthesis, floorplan and power grid, placement, scan, detailed placement |
| `make part-abstract` | partition LEF and timing views from placement, for the top's synthesis and placement |
| `make part-views-grt` | partition views from the global route, with estimated wires, so that the top's clock tree can start early (not the signed-off views) |
| `make part-views` | partition clock tree, global and detailed routing, ECO, final database and GDS, and its views for the top, one session per corner |
| `make top-place` | top: synthesis, floorplan with the four copies and the notch, placement |
| `make top-gds` | top clock tree, routing, ECO, final database and the GDS with the four copies |
| `make top-views` | the top's hand-off LEF abstract and timing models at SS, TT and FF (build/flow/pdaf_top/views/) |
| `make scan-flush` | scan shift simulation through every chain at both levels |
| `make flat-timing`, `make utilization`, `make slvt-share`, `make ir-split` | the project's own measurements (doc/measurements.rst) |
| `make latency` | lane-to-bank latency table and row times (build/latency/latency_table.txt) |
| `make reset-pulse` | core reset pulses in mid-traffic, judged at the ports |
| `make powerup` | the top bench's eleven tests from four power-up states, with the checks behind the handshake exception |
| `make scan-in-proof` | the proof behind the scan input exception, on the routed netlists |
| `make vectors` | expected values in tests/cases from the reference model |

Build products go to `build/`. Stages rerun when the content of their inputs
changes.

The hand-off views of the block are in `build/flow/pdaf_top/` after `make
signoff`: `6_final.gds` (with the four partition copies merged),
`views/pdaf_top.lef`, `views/pdaf_top_{slow,typ,fast}.lib`, the netlist
`6_final.v`, the extracted wires `6_final.spef` and the constraints in
`flow/constraints/`. Each timing model is written in a session of its own
corner. The models time the AXI4-Lite ports against `core_clk`, since a
timing model has no arcs for a clock created inside the block: at the chip,
constrain them on the `core_clk` edges that `axil_phase` marks. The LEF's
outline is the full rectangle, since ASAP7's technology LEF has no overlap
layer, and the notch is left free of obstructions on every layer.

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

Closed: the specification and interface (issue 22: `s_axis_tready` after
short lines, `CTRL`'s reset value and the outcomes that were left open), the
reference model, the full RTL at both levels (frozen at `311c122`, four
changes since, each with its failing test in doc/plan.rst, RTL changes after
the freeze; the last, commit `17c0f7b`, mends the settings slots and the
abandonment marks of issue 23), the top-level bench (eleven runs, all
passing on the RTL at both levels, the eight older ones also from four
power-up states each), the partition's history
handshake bench, the top's register probe, the core reset pulse test and
the power-up state test, the latency table, mutants and coverage in CI, the
constraints with the partition's port budgets and the two exceptions with
their proofs, scan stitching and the scan flush at both levels, the
partition's fixed outline (172.632 um, 53.3% routed), the partition
(routed, streamed to GDS, rebuilt byte for byte from a clean checkout in
run make-signoff-1 and again in run make-signoff-5, though not in run
make-signoff-6, runs/repeat-1.rst, SIGNOFF PASS at commit
`8a1ad16` in run signoff-part-10, before the history banks' gates), the top's build from a clean
checkout to GDS with the four copies (run make-signoff-5: routed without
violation, IR drop within its split at both levels, flat timing met),
`make signoff` from a clean checkout to its end at one commit (runs
make-signoff-5, about five hours, and make-signoff-10 at commit `5c4fb80`,
about four hours and fifty minutes, with flat timing and the IR split run by
hand after the top's failed sign-off), and SIGNOFF PASS at both levels with
every step of `make signoff RECORD=1` passing at commit `8a1ad16` (run
make-signoff-8, in a clone whose earlier stages were up to date); the gated
netlist since then has not passed at either level). Issue 3's figures:
both levels routed and streamed, a full sign-off of each and flat timing
recorded, every miss in `signoff/pending`, coverage in CI, the freeze and
the outline figures in this file. From issue 23: `scan_en` timed in shift at
both levels, its tree repaired for hold like the rest (partition shift setup
+851.7 ps, top +1,654.3 ps, run make-signoff-11); the top's hand-off LEF
and timing models built by `make top-views`, a step of `make signoff`; the
settings-slot fix and its three bench runs. The partition's port skew
(36.8 ps against 50 ps) and VDD drop (0.256% against 0.5%), and the top's
data slew at FF (0.3137 ns against 0.32 ns), all met in run
make-signoff-11.

Open:

- Partition hold at one scan hop: -14.86 ps at FF, -13.22 ps at TT and
  -11.89 ps at SS in both modes (run signoff-part-14, pending), from
  `wr_data_q[77]` to the port register `ln_rsp_data_q[59]`, clocked 41 ps
  later; flat timing fails on it in every copy. The ECO buffered the hop's
  net for slew and judged its hold on the net's old extracted wire
  (+21.3 ps), and its full route left a 2 fF wire (runs/make-signoff-11.rst).
  Commit `361bfd8` runs the ECO a second time on the first pass's extracted
  wires (stage `part-eco2`), and the partition then gives SIGNOFF PASS
  (trial part-eco-3, and run signoff-part-15 on the database that
  `make signoff` built, byte for byte the trial's), so the six hold rows
  left `signoff/pending`. The top and flat timing against that partition
  have not been run: the top reruns from its tree stage on the new views.
- The top's tree stage still builds leaves that reach far: behind
  `u_line_writer`'s clock gates, seven leaves reached 55 to 95 um, and
  sign-off read 100.84 ps of clock slew at TT on 9 pins (run
  signoff-top-12). The tree builder estimates clock wires on M5 while the
  router lays leaves on M2 to M4. The ECO mends it by splitting such
  leaves (flow/scripts/clock_leaves.tcl; 30.98 ps in run signoff-top-14),
  and the final stage reports clock slew at TT; the tree stage itself was
  not changed, since that needs the top's whole route again.
- The top's ECO route (all nets again) left setup at SS -13.0 ps on
  `scan_out[7]` in run make-signoff-8 (-12.5 ps in make-signoff-7), mended
  in the final stage by two threshold swaps to +1.3 ps; the resizer's own
  threshold swap, used there before, made it -37.4 ps in make-signoff-7
  and put a hold cell's master on a port buffer, and was replaced.
- The flow does not repeat bit for bit: `optimize_mirroring` after the
  partition's tree gave three distinct databases in four runs on one input
  (runs/repeat-1.rst), so a rebuilt database is not the last one and its
  sign-off figures move. Taking the call out or replacing it needs a whole
  run to show.
- The top's ECO repairs hold at FF without seeing setup or hold at SS, and
  routes every net again once it adds a cell (53 minutes at twelve threads
  in run make-signoff-5); after that route sign-off read hold at FF 5.9 ps
  under the flow's +10.0 ps. The final stage's
  threshold swaps mended the one setup miss that this left in run
  make-signoff-3; a guard in the ECO itself is still to come. Routing only
  the changed cells' nets among the kept wires was tried (run eco-test):
  the router took up every net that has a guide, reached 270 violations at
  30% of its first pass in 8 minutes and 17.5 GB, and was stopped.
- Thin margins: the top's hold is +2.5 ps at FF (run signoff-top-16, the
  scan hop `u_kalman/regs_q[93]` to `regs_q[65]`) and its setup +7.1 ps at
  SS, the same in flat timing. The top's port registers lie within 18.8 ps
  of the mean arrival against sign-off's 50 ps.
- The checks behind the handshake exception (tests/powerup) read RTL
  signals and run on the RTL alone, not on the netlists.
- `make signoff` runs the sign-off steps without `--record`; `make signoff
  RECORD=1` (commit `223e408`) gives them `--record`, so that a rebuilt
  database's figures are written to runs/signoff.csv by the run that made
  them. A plain `make signoff` after a change that moves the recorded
  figures still fails its `record` check until such a run is committed.
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- After an abandoned frame the lanes can trail the writer by up to one row,
  a known limitation given in doc/plan.rst, Frames and settings.
- Three mutants of the top's draw survive the top bench in run
  signoff-top-16: 5 (`min_search`'s result load inverted for `res_void_q`,
  survivor 6 in runs signoff-top-4 to signoff-top-15), 104 (lane 1's void
  flag in `u_part_ne` toggling between loads, read always on an odd edge)
  and 34, new among the survivors: `strip_banks.sv` line 52, the read-hit
  bank compare stuck at 1 in `u_part_se`. No test at the ports is known
  that catches 5, 34 or 104 (doc/verification.rst, Register probe). The
  line writer's `row_frame_q`, survivor 33 before,
  reaches no logic since commit `17c0f7b`, so that mutant is now
  equivalent. The register probe (tests/probe, in CI with bad cases for the
  old 33, for 34 and for 104, outside sign-off's mutant check since sign-off's
  bench may not reach inside the design) catches scratch copies of 5, 33,
  34 and 104.
- After commit `17c0f7b` the register file follows the stream's line
  position by the line writer's own rules (18 flip-flops in `axil_regs`),
  so a change to one must be made in the other; the writer's `row_frame`,
  `frame_abandon` and `abandon_frame` outputs are left unconnected in
  `pdaf_top` (three Verilator PINCONNECTEMPTY warnings), and synthesis
  removes their registers.
- The partition's timing views are written from its functional
  constraints, so they carry no arcs for `scan_en`: the top's sign-off does
  not time `scan_en` into the four copies. The partition's own sign-off
  times it against its port budget, and flat timing times it across the
  hierarchy in shift.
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

CI note: a dry run of CI (`.ci/run` in a clean clone of branch commit
`cf3dae1`, empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set)
passed all 25 steps in 29 minutes on 2026-12-25; main's later commits differ
from it only in README.md, doc/images, runs/ and signoff/pending, and at
commit `c9d6d41` the steps that read signoff/ (lock, part-bench, top-bench,
part-early and top-early) were run again in that clone and passed; the
whole of CI was not run again. Before it, a dry run of
commit `5c04df9` passed all 25 steps in 27 minutes, and a dry run of CI (`.ci/run` in a clean clone of commit `2076c15`,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 28 minutes on 2026-12-25; the commit after it changes this note
only. Before it, a dry run of commit `2ec4288`,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 32 minutes on 2026-12-25, at low priority beside run
make-signoff-10; the commits after it change records, docs and
`signoff/pending` (two rows for the top's data slew at FF, which CI's
checks do not read). Before it, a dry run of commit `5c4fb80`,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 30 minutes on 2026-12-25, on the gated history banks; the commits
after it up to the merge into main change records and docs only. Before it,
a dry run of commit `9457022`,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all
25 steps in 32 minutes on 2026-12-24; the commit after it changes this note
only. A dry run of commit `bb6109b` passed all 25 steps too. Before it, a dry run of commit `73875cc` (clean clone,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all
25 steps on 2026-12-24, the top's synthesis with the array mapping and its
early sign-off among them. The commits after it change records and docs
only. Before it, a dry run of commit `6473f73` passed all 25 steps in about
25 minutes; that commit puts pytest and numpy into a virtual environment in
build/ where the system's python3 refuses pip (PEP 668). Earlier: a dry run of commit `9ce6800`
on the replaced machine, empty HOME, only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, passed all 25 steps in about 30 minutes, the power-up state
test and its three bad cases among them. The commits after it change the
top's final-stage script, which CI does not run, and the docs.

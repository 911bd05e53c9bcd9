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

![Routed partition (run make-signoff-10, gated history banks): strip banks on the north edge, history banks at the south, pins on the east edge's south half](doc/images/pdaf_part_routed.png)

![Routed top (run make-signoff-10): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status (figures from run make-signoff-10, a `make signoff RECORD=1` from a
clean checkout of commit `5c4fb80`, every stage from nothing): the
partition is SIGNOFF OPEN, failing only on its two pending rows (run
signoff-part-13: port skew 58.3 ps at SS against 50 ps, VDD drop 0.530%
against 0.5%); the top is SIGNOFF FAIL on one item, data slew at FF on 5
pins (0.3224 ns against 0.32 ns, run signoff-top-15), now in
`signoff/pending`; flat timing met (run flat-timing-10); the IR split fails
on the partition's VDD share alone. Each history bank now stands behind a
clock gate (commit `caec23a`, the third RTL change after the freeze) and
counts 0.997 and 1.004 mW on the workload (`make bank-power`), against the
specification's 1 mW. After that run, commit `8739800` changed the
partition's tree stage against the late port registers (runs/part-cts-1.rst:
+40.2 ps routed, against +58.8 ps); it has not been through the ECO or
sign-off, so `make signoff` at the current commit builds a partition that
no run has signed off. The last SIGNOFF PASS at both levels is run
make-signoff-8 at commit `8a1ad16`, before the gates. The flow is not
repeatable bit for bit from the partition's tree stage on
(runs/repeat-1.rst), though runs make-signoff-9 and make-signoff-10 gave
the same partition figures.**
The RTL was frozen at commit
`311c122` and changed three times since, each for a failing test or a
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

Two timing exceptions joined the top's functional constraints, each with a
proof or a bench assertion that is seen to fail on a bad input (doc/plan.rst,
Constraints after the freeze): a two-cycle setup multicycle from `scan_in`
into `core_clk` registers, and no setup check from the register file's reset
registers to the handshake outputs that they hold low.

- Partition: SIGNOFF OPEN at commit `5c4fb80` (run signoff-part-13,
  database of run make-signoff-10): 24 checks pass, `clocks` and `ir` fail
  only on their pending rows; setup +4.477 ps at SS, hold +4.929 ps at FF,
  43.365 mW (46.884 mW before the gates).
- Top: SIGNOFF FAIL at commit `5c4fb80` (run signoff-top-15, database of
  run make-signoff-10): 26 checks pass, `electrical` fails on data slew at
  FF (5 pins, worst `u_read_xbar/_15538_/A2` 0.3224 ns against 0.32 ns),
  `levels` is open since the partition is; setup +0.715 ps at SS, hold
  +3.198 ps at FF and +22.9 ps at SS, clock slew 26.77 ps at TT, IR drop
  1.583%, 188.9 mW. The setup margin is thin.
- Flat timing across the hierarchy met setup (+0.7 ps at SS) and hold
  (+3.2 ps at FF) on those databases (run flat-timing-10); the
  farthest-bank paths +359.0 ps setup and +18.6 ps hold at their worst
  stage; the IR split passes at the top and in all (VDD 2.070%, VSS
  2.068%) and fails on the partition's VDD 0.530%.

See "What is closed and what is open" below. Sign-off is the installed
`signoff` command, which the project needs and does not contain. Only its
SIGNOFF PASS counts as signed off.

All figures in the table below come from run make-signoff-10 at commit
`5c4fb80` (runs signoff-part-13 and signoff-top-15, flat timing run
flat-timing-10, and its steps' logs), unless a row names another run; the
latency figures come from `make latency`, unchanged since commit `311c122`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup +4.48 ps in func, +3,154.5 ps in shift; top alone: +0.7 ps in func, +4,497.6 ps in shift; flat across the hierarchy: +0.7 ps, the farthest-bank paths +359.0 ps at their worst stage | `signoff-part-13`, `signoff-top-15`, `flat-timing-10` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +4.93 ps in both modes; top alone: +3.2 ps at FF, +22.9 ps at SS; flat at FF: +3.2 ps, the farthest-bank paths +18.6 ps | `signoff-part-13`, `signoff-top-15`, `flat-timing-10` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 58.3 ps at SS (miss, pending; sign-off's limit 50 ps), 45.1 ps at TT, 38.0 ps at FF; top: within 25.5 ps at SS, 26.4 ps at TT, 26.1 ps at FF | `signoff-part-13`, `signoff-top-15` |
| Clock slew | 60 ps | partition: 47.4 ps at TT; top 26.8 ps at TT | `signoff-part-13`, `signoff-top-15` |
| Data slew | 0.32 ns | partition: 0.2791 ns at SS, 0.2775 ns at FF; top 0.3101 ns at SS, at FF 5 pins over, worst 0.3224 ns (miss, pending) | `signoff-part-13`, `signoff-top-15` |
| Routing violations, DRC, LVS | none | partition: 0, 0 on 65 of 324 windows, clean; top: 0, 0 on 296 of 1,476 windows, clean (metal traced to the pins; ASAP7 has no LVS deck) | `signoff-part-13`, `signoff-top-15` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.3% routed | `make utilization` in `make-signoff-10` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` in `make-signoff-10` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` in `make-signoff-10` |
| SLVT share of cells | 35% at each level | partition 10.8%, spine 13.6%, both routed | `make slvt-share` in `make-signoff-10` |
| Cells, partition | 48,000 ceiling | 52,069 at synthesis (miss) | `signoff-part-13` |
| Cells, spine | 32,000 ceiling | 41,011 at synthesis (miss) | `signoff-top-15` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top, 3% in all | partition VSS 0.485%, VDD 0.530% (miss, pending); top VSS 1.583%, VDD 1.539%; in all 2.068% and 2.070% | `signoff-part-13`, `signoff-top-15`, `make ir-split` in `flat-timing-10` |
| Power on the workload | \- | partition 43.4 mW; top 188.9 mW | `signoff-part-13`, `signoff-top-15` |
| SRAM power on the workload | 4 mW a strip bank, 1 mW a history bank | strip banks 4.006 mW each; history banks 0.997 and 1.004 mW | `make bank-power` in `make-signoff-10` |
| Mutants caught | 85% of 30, 70% of 20 control | partition 30 of 30 and 20 of 20 with the history bench (95% control by the top bench alone); top 28 of 30 and 19 of 20 (survivors 6, 33, 104) | `mutants-4`, `signoff-part-13`, `signoff-top-15` |
| Coverage | 90% lines and branches | top 97.0% lines, 96.1% branches; partition 99.1% and 99.0% | `signoff-top-15`, `signoff-part-13`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4, top 20 of 20, on the final databases of run make-signoff-10 | `make scan-flush` in `make-signoff-10` |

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
the outline figures in this file.

Open:

- The top's tree stage still builds leaves that reach far: behind
  `u_line_writer`'s clock gates, seven leaves reached 55 to 95 um, and
  sign-off read 100.84 ps of clock slew at TT on 9 pins (run
  signoff-top-12). The tree builder estimates clock wires on M5 while the
  router lays leaves on M2 to M4. The ECO mends it by splitting such
  leaves (flow/scripts/clock_leaves.tcl; 30.98 ps in run signoff-top-14),
  and the final stage reports clock slew at TT; the tree stage itself was
  not changed, since that needs the top's whole route again.
- Top data slew at FF: 5 pins of `u_read_xbar` (`_15538_/A2`, `_15532_/A2`
  and three more) at up to 0.3224 ns against 0.32 ns in run signoff-top-15
  (pending), 0.3101 ns at SS. The final stage (flow/scripts/top_final_swaps.tcl)
  swaps drivers for slew at SS alone, against a target of 304 ps; it does
  not read FF. Judging slew at FF there too is the next change; it reruns
  the top's final stage and sign-off.
- The current commit's `make signoff` has not been run: the partition's
  tree change of commit `8739800` (run part-cts-1) was routed at six
  threads but its ECO was stopped by a memory guard, since two routes of
  about 24 GB each do not fit the machine's 47 GB side by side.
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
- Thin margins: the top's setup slack is +0.7 ps at SS (run
  signoff-top-15, `u_kalman/parity_q` to `u_kalman/divisor_q[30]`), the
  same in flat timing; hold is +3.2 ps at FF at the top and in flat timing
  (`u_read_xbar/data_in_q[5][117]`); the partition's setup is +4.5 ps and
  hold +4.9 ps. The top's port registers lie within 26.4 ps of the mean
  arrival against sign-off's 50 ps.
- The checks behind the handshake exception (tests/powerup) read RTL
  signals and run on the RTL alone, not on the netlists.
- `make signoff` runs the sign-off steps without `--record`; `make signoff
  RECORD=1` (commit `223e408`) gives them `--record`, so that a rebuilt
  database's figures are written to runs/signoff.csv by the run that made
  them. A plain `make signoff` after a change that moves the recorded
  figures still fails its `record` check until such a run is committed.
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- Partition port skew at SS: 58.3 ps against sign-off's 50 ps in runs
  signoff-part-11 and signoff-part-13 (pending). The tree builder put the
  clock gates of the lane request registers (`ln_req_addr`, `ln_req_bank`,
  `rp_addr_q`) behind a delay buffer, `delaybuf_0_core_clk`, and those
  registers were clocked 44 ps after the mean at the tree. Commit
  `8739800` takes such gates ahead of the delay buffers: +28.8 ps at the
  tree and +40.2 ps on the routed wires before the ECO in run part-cts-1
  (flow/scripts/port_register_report.tcl, which reads sign-off's 58.3 ps
  on run make-signoff-10's final database); not yet through the ECO or
  sign-off.
- Partition VDD drop: 0.530% against its 0.5% share in runs
  signoff-part-11 and signoff-part-13 (pending), 3.71 mV at
  `clkbuf_6_35__f_core_clk_regs` (51.3, 89.37). The rows there start at
  x 50.76 um, east of strip bank 1 and its halo, and the nearest M5 straps
  (VDD 50.172 um, VSS 49.980 um) pass west of them, so the rails up to the
  next straps at about 55.5 um are fed from their east end alone, and
  three BUFx12 and two BUFx8 of the tree stand on them
  (runs/make-signoff-10.rst). No fix has been tried: moving the straps or
  the rows' start is a floorplan change that rebuilds both levels.
- After an abandoned frame the lanes can trail the writer by up to one row,
  a known limitation given in doc/plan.rst, Frames and settings.
- Three mutants of the top's draw survive the top bench (runs signoff-top-4,
  signoff-top-6, signoff-top-8, signoff-top-9 and signoff-top-14), and no test at the ports is known that catches them:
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

CI note: a dry run of CI (`.ci/run` in a clean clone of commit `2076c15`,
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

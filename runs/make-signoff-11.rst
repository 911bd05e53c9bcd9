Make signoff 11: scan_en timed, rail-end straps, the settings-slot fix
======================================================================

A clean clone of commit ``89c1242`` on a new machine (15 cores, 47 GB), with
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. The
partition was built from nothing by ``make part-views`` from 13:07 on
2026-12-25. While it routed, the clone was brought forward to commit
``d398bc2`` (the spine's settings-slot fix, the top's scan_en timing and FF
slew judgement, the top's hand-off views, documents), whose partition
inputs are the same files byte for byte, and at 14:21
``make signoff RECORD=1``'s step runner went on from there: the partition
stages were up to date by their content, and every top stage ran from
nothing.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build (``make part-views``)
     - pass: synthesis to placement about 5 minutes, tree 3 minutes, global
       route 3 minutes, route 35 minutes, ECO 30 minutes, final and views
       4 minutes
     - 4,476 s
   * - fourstate, latency
     - pass
     - 5 s, 15 s
   * - part-signoff (``-j 6 --record``, run signoff-part-14)
     - SIGNOFF FAIL: 23 passed; ``slack`` fails on hold at one endpoint;
       ``clocks`` and ``ir`` fail only because their pending rows no longer
       fail (port skew and VDD drop met)
     - 1,395 s
   * - bank-power
     - pass, run by hand, since the step runner holds it back after a
       failed partition sign-off
     - 5 s
   * - top-build (``make top-gds``)
     - pass: synthesis to placement about 12 minutes, tree 11 minutes, global
       route 8 minutes, route 62 minutes, ECO 70 minutes, final stage and GDS
       5 minutes; then top-views 160 s, power-sources, utilization,
       slvt-share, scan-in-proof and scan-flush (570 s), each a pass
     - 9,441 s
   * - top-signoff, flat-timing, ir-split
     - not run by the step runner after the failed partition sign-off; run
       by hand in the clone with the same runner
       (``run_steps.py --signoff top-signoff flat-timing ir-split --record``):
       top SIGNOFF FAIL (run signoff-top-16) on its two pending rows, which
       no longer fail, and on ``levels``; flat timing fails on the
       partition's hold miss (run flat-timing-11); the IR split passes
     - 2,375 s (``drc`` last), 355 s, 5 s

The partition
-------------

The tree stage took the clock gates of ``ln_req_addr``, ``ln_req_bank`` and
``rp_addr_q`` ahead of the tree builder's delay buffer, as in run
part-cts-1 (``delaybuf_0_core_clk`` removed), and its three rounds left the
port registers at -17.9 to +28.8 ps from the mean of 398.9 ps. The power grid
step added six M5 strap pairs at rail ends beside the macros' halos (x 20.180,
43.968, 50.960, 93.792, 143.084 and 151.968 um); pdngen dropped 17 of the
regular VDD strap's M2 to M5 vias at x 93.426 um beside the new pair there.

- Global route: setup -3.66 ps, hold +3.58 ps after repair. Route: 0
  violations.
- ECO: before it setup -13.4 ps at SS, hold +1.1 ps at FF, three slew
  misses (``_0592_/A`` 344.5 ps, the net of ``wr_data_q[77]/QN`` at
  326.6 ps); 7 buffers for slew on 6 nets, 297 hold buffers, hold cells
  stepped down 111 times on 37 setup paths; every net routed again, 0
  violations. Final stage: setup +15.73 ps, hold -14.86 ps.
- Sign-off (run signoff-part-14): setup +15.73 ps at SS. Port registers
  within 36.8 ps of the mean at SS (``u_part_ctl/res_defocus[15]``), 28.3 ps
  at TT and 23.6 ps at FF, against 50 ps: the pending row of runs
  signoff-part-11 and -13 (58.3 ps) no longer fails. IR drop VDD 0.256%
  (1.79 mV at ``clkbuf_6_25__f_core_clk_regs``, 106.87, 43.47) and VSS
  0.236%, against 0.5%: the pending row (0.530%) no longer fails. Clock slew
  47.3 ps at TT. In shift, scan_en is now timed: port skew there is judged
  over all 9,813 registers (49.4 ps at SS, against 500 ps). Power on the
  workload 43.361 mW, 52,069 cells at synthesis. DRC on 65 of 324 windows
  clean, LVS (metal traced to the pins) clean, gate simulation 22 of 22,
  mutants 100% and 95% (control).
- Hold fails at one endpoint in both modes: -14.86 ps at FF, -13.22 ps at
  TT, -11.89 ps at SS, the scan hop ``wr_data_q[77]/QN`` to
  ``ln_rsp_data_q[59]/SI``.

The hold miss, read in the databases. The capture register is a port
register, clocked at 233.4 ps at FF through the tree stage's port delay
buffer ``clk_port_delay_3_54683``, and the launching one at 192.0 ps, 41 ps
earlier. On the routed database before the ECO the hop's net carried
24.9 fF with a 135 ps edge, and hold was +21.7 ps. The ECO buffered that net
for slew (``wire11436`` takes the far loads) but its session keeps the
net's extracted wire, so after the buffer its hold repair still read
+21.3 ps (reproduced in a scratch session: ``repair_design`` as the ECO
runs it, then the path). After the ECO's full route the net is 2.1 fF with a
21 ps edge, and hold is -14.9 ps. Placement estimates for every net after
the buffer read -15.8 ps on the path, but they also moved the worst setup
from -13.4 to +0.9 ps, so the ECO cannot judge setup on them. A threshold
twin of the launching flop (SDFHx1 L to R, no new wires) gives -6.7 ps, and
no threshold twin of the capturing flop reaches 0; a hold cell and a route
are needed.

The top
-------

- Tree stage: 1,130 hold buffers in the first repair; at SS setup -0.8 ps
  and hold +12.2 ps after its slow-corner repair, at FF hold +10.0 ps.
  Global route: setup -1.35 ps, hold +10.0 ps after repair (339 hold
  buffers). Route: 0 violations.
- ECO: routed, setup -24.2 ps at SS, hold +20.0 ps with the shift paths
  and scan_en's tree now timed for hold; one clock leaf beyond 45 um moved;
  after threshold swaps +4.4 ps; at FF hold +5.3 ps repaired to +10.0 ps
  with 68 hold buffers; 72 cells changed, every net routed again, 0
  violations.
- Final stage on the ECO's wires: setup +7.1 ps and hold +25.7 ps at SS
  after 3 kept swaps; at FF hold +2.5 ps. The new FF slew judgement found
  one net over its 304 ps target, ``u_read_xbar/net5741`` at 313.7 ps,
  driven by a BUFx10 that is already SLVT, so no swap was made; no pin was
  over the 320 ps limit. Clock slew at TT 32.6 ps, 0 of 7,898 register
  clock pins over 60 ps.
- Hand-off views (``make top-views``): ``pdaf_top.lef`` (405.258 x
  351.384 um, the notch from x 187.650 to 217.650 um, 60.210 um deep, cut
  out of 16 obstructions) and timing models at SS, TT and FF, 229 input
  pins each given the cells' 320 ps slew limit.
- Sign-off (run signoff-top-16): setup +7.084 ps at SS
  (``u_kalman/add_operand_q`` to ``u_kalman/regs_q[87]``), hold +2.477 ps at
  FF (the scan hop ``u_kalman/regs_q[93]/QN`` to ``regs_q[65]/SI``) and
  +20.1 ps at SS. In shift, setup +1,654.3 ps from ``scan_en`` to
  ``u_read_xbar/data_in_q[6][118]/SE``: scan_en is now timed in this mode.
  Data slew 0.2999 ns at SS, 0.3137 ns at FF, so the two pending rows of
  run signoff-top-15 no longer fail; ``electrical`` fails on those rows
  alone and they are removed. Port registers within 18.8 ps of the mean at
  SS on ``core_clk``, 9.6 ps on ``axil_clk``. IR drop VSS 1.583%, VDD
  1.539%. Power on the workload 188.88 mW, 40,907 cells at synthesis (from
  41,011 before the settings-slot fix). DRC on 296 of 1,476 windows clean,
  LVS (metal traced to the pins) clean, gate simulation 22 of 22 (the three
  new bench runs included), coverage 97.7% of lines and 96.8% of branches,
  mutants 28 of 30 and 19 of 20. ``levels`` fails on the partition's
  report.
- Mutant survivors in the top's draw are now 5 (``min_search``'s result
  load inverted for ``res_void_q``, survivor 6 before), 34
  (``strip_banks.sv`` line 52, the read-hit bank compare stuck at 1 in
  ``u_part_se``) and 104 (a lane's ``sums_void_q`` inverted, control draw).
  The line writer's ``row_frame_q``, survivor 33 before, no longer reaches
  any logic since the fix, and mutant 34 is new to the survivors; no test
  for it was written in this run.

Flat timing (run flat-timing-11): the spine and the four copies with their
extracted wires. Setup +7.1 ps at SS in func and +127.7 ps in shift. Hold
-14.9 ps at FF in both modes on 4 endpoints, TNS -59.4 ps: the partition's
scan hop in each copy. The farthest-bank paths' worst stage: +354.8 ps for
setup (path 1, the ``ln_rsp`` input register) and +9.7 ps for hold. IR
split: VDD 0.256% in the partition and 1.539% at the top, 1.795% in all;
VSS 0.236%, 1.583% and 1.819%.

Project measurements on the final databases: partition outline 172.632 um
square, (cells + macros) over the core 53.3%; die 405.258 x 351.384 um,
notch 30.000 x 60.210 um; north-south channel 6.120 um at both sides; SLVT
share 10.8% in the partition and 12.4% in the spine; scan flush through
every chain at both levels (4 and 20 chains, each break case failing as it
must); bank power 0.997 and 1.004 mW a history bank, 4.006 mW a strip bank.

The clone's ``runs/signoff.csv``, written by both sign-off runs, was copied
into the repository. Logs are in the clone's ``build/steps/``.

Runs
====

One row per run of the flow or of sign-off that decided something. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the specification's uncertainty
and 5% derates. Placement runs use ideal clocks and estimated wires, so hold
there is before any hold repair. A dash means the stage does not give the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - part-synth-1
     - 298de4f
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 49,796 cells, 6,784 um2
   * - part-place-1
     - 298de4f
     - partition
     - detailed placement
     - -58.9
     - -31,619
     - -10.6
     - \-
     - \-
     - 161.19 um square
   * - part-place-2
     - 2daeccf
     - partition
     - detailed placement
     - +61.6
     - 0
     - -10.7
     - \-
     - \-
     - 161.688 um square
   * - top-synth-1
     - 2daeccf
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,389 cells, spine only
   * - top-place-1
     - 2daeccf
     - top
     - detailed placement
     - -16.8
     - -536
     - -10.6
     - \-
     - \-
     - 383.370 x 329.496 um
   * - part-place-3
     - 87438ed
     - partition
     - detailed placement, from clean
     - +59.0
     - 0
     - -10.8
     - \-
     - \-
     - 50,650 cells, 161.688 um square, 55.2% placed
   * - top-place-2
     - 87438ed
     - top
     - detailed placement, from clean
     - -15.2
     - -72.5
     - -9.1
     - \-
     - \-
     - 43,085 cells
   * - top-route-1
     - 87438ed
     - top
     - global route
     - -81.3
     - \-
     - \-
     - 0
     - \-
     - M5 56.7%, M7 37.6% at the centre line
   * - top-place-3
     - 2009584
     - top
     - detailed placement
     - -3.6
     - -3.6
     - -9.6
     - \-
     - \-
     - 41,884 cells
   * - top-route-2
     - 2009584
     - top
     - global route
     - -23.9
     - \-
     - \-
     - 0
     - \-
     - M5 53.7%, M7 36.5% at the centre line
   * - part-route-1
     - 87438ed and the route stages of this run
     - partition
     - clock tree saved; global route not saved
     - -55.6 (clock tree -37.9)
     - -344 (clock tree -177)
     - -26.0 (clock tree +3.0)
     - 12 edges at 22% adjustment (6 at 25%)
     - \-
     - 15,307 um2 at 60%, 63,845 instances
   * - mutants-1
     - c05d045
     - top
     - sign-off mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 of 30, 19 of 20 caught
   * - mutants-2
     - 3338b07
     - both
     - sign-off mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 28 of 30 and 19 of 20, partition 30 of 30 and 19 of 20
   * - logic-1
     - 311c122
     - both
     - sign-off gatesim, equiv, rtl, structure, crossings on the clock-tree and global-route databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass but the partition's rtl (1,896 of 7,275 registers differ)
   * - mutants-3
     - 311c122
     - both
     - sign-off mutants and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 27 of 30 and 19 of 20, partition 30 of 30 and 19 of 20; lines 97.0% and 99.1%
   * - part-route-2
     - 311c122, flow 10a67af
     - partition
     - global route saved; detailed route first iteration
     - -37.2 (clock tree, before hold repair +9.2)
     - -97.6
     - +0.3
     - 0
     - 24,560 after the first iteration
     - 60.8k cells, 60.0%
   * - top-route-3
     - 2009584 placement, top stages of this session
     - top
     - global route saved (partition views from placement); detailed route first iteration
     - -6.2 (clock tree +2.4)
     - -60.5
     - +9.5 (clock tree -47.3)
     - 0
     - 18,569 after the first iteration
     - 24.3% of routing resources
   * - part-route-3
     - 311c122, flow 91691b3
     - partition
     - detailed route clean; ECO stopped in its router
     - +0.3 (routed, flow's own timing)
     - 0
     - +1.9
     - 0
     - 0 after six iterations
     - 172.632 um square, 53.2%
   * - signoff-part-1
     - 311c122, flow 91691b3
     - partition
     - full sign-off of the route stage's database
     - -6.65
     - -21.6
     - +1.9
     - \-
     - 0 (deck on 65 of 324 windows)
     - FAIL: slack, electrical, clocks, ir
   * - top-route-4
     - 311c122, flow 91691b3
     - top
     - detailed route clean, final and GDS without the ECO
     - -12.8 (final, flow's own timing)
     - -24.5
     - see flat-timing-1
     - 0
     - 0 after nine iterations
     - 405.258 x 351.384 um die, 23.4% of routing resources
   * - flat-timing-1
     - 311c122, flow 91691b3
     - both, flat
     - flat timing of the routed top and four routed partitions
     - -150.8
     - -472.3
     - -59.2 (563 endpoints)
     - \-
     - \-
     - farthest-bank path setup +320.7 at worst, hold -23.1
   * - scan-flush-1
     - ffd241d
     - both
     - scan flush on the placed databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - partition 4 of 4 chains, top 20 of 20
   * - part-eco-1
     - 311c122, flow c0cab71
     - partition
     - ECO repairs; incremental route stopped
     - \-
     - \-
     - \-
     - \-
     - 443 after the second pass (M1/M2 spacing)
     - 225 cells changed
   * - top-eco-1
     - 311c122, flow c0cab71
     - top
     - ECO repairs at SS and FF; incremental route stopped
     - -16.2 after hold repair at SS
     - \-
     - +10.0 at FF, +10.4 at SS
     - \-
     - about 800 after the second pass
     - 640 cells changed
   * - signoff-top-1
     - 311c122, flow 818c8c8
     - top
     - full sign-off of the route stage's database, stopped at 28 min (out of memory)
     - -16.2
     - \-
     - -103.0 at SS
     - \-
     - not run
     - no verdict; grid, ir, macros, electrical, slack failed
   * - part-eco-2
     - 311c122, flow 818c8c8
     - partition
     - ECO, every net routed again, final, views
     - +2.5 (flow's own timing)
     - 0
     - +7.8
     - 0
     - 0 after seven passes
     - 101.6 min in the router
   * - signoff-top-2
     - 311c122, flow c0cab71
     - top
     - full sign-off of the route stage's database, relinked, without the ECO
     - -16.2
     - \-
     - -103.0 at SS, -40.9 at FF
     - \-
     - not known (run finished, verdict lost)
     - fail: electrical, slack, lvs, routing; drc, ir not known
   * - signoff-part-2
     - 311c122, flow 818c8c8
     - partition
     - full sign-off of the ECO'd database
     - +2.4
     - \-
     - +7.8
     - \-
     - not known (verdict lost)
     - figures from runs/signoff.csv only
   * - part-route-4
     - 311c122, flow 6ebce02
     - partition
     - rebuilt from synthesis to ECO, final, GDS and views
     - +9.9 (flow's own timing)
     - 0
     - +4.9
     - 0
     - 0 after seven passes, and 0 after the ECO's five
     - 53.2%, 61,002 cells; route 53.5 min, ECO 50.0 min
   * - signoff-part-3
     - 311c122, flow 6ebce02
     - partition
     - full sign-off
     - +9.864
     - \-
     - +4.916
     - \-
     - 0
     - FAIL only on three stale pending rows (ir, clocks, electrical)
   * - signoff-part-4
     - 311c122, flow 6ebce02
     - partition
     - full sign-off, stale rows removed
     - +9.864
     - \-
     - +4.916
     - \-
     - 0
     - SIGNOFF PASS, 27 passed
   * - mutants-4
     - 220db31
     - partition
     - sign-off mutants with the history bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 30 of 30, 20 of 20 caught
   * - top-route-5
     - 311c122, flow 6ebce02 and e912df0
     - top
     - route stage, ECO stopped on 24 unrouted nets; final stage by hand on the route stage's database
     - +10.2 (flow's own timing, extracted)
     - 0
     - +11.5 at SS, +2.9 at FF (flow's own timing)
     - 0
     - 0 after ten passes
     - 41,387 cells at synthesis; route 88 min
   * - signoff-top-3
     - 311c122, flow e912df0
     - top
     - partial sign-off (no DRC, no function checks) of the route stage's database
     - +10.2
     - \-
     - +2.9 at FF
     - \-
     - not run; 58 routing violations, 2 shorts
     - fail: slew, routing, lvs, ir
   * - flat-timing-2
     - 311c122, flow e912df0
     - both
     - flat timing on the layouts of signoff-top-3 and signoff-part-4
     - -85.4
     - -492.3
     - -1.5
     - \-
     - \-
     - farthest-bank path +298.4 setup, +4.2 hold
   * - signoff-top-4
     - 311c122, flow e912df0
     - top
     - first full sign-off, on the database of signoff-top-3
     - +10.2
     - \-
     - +2.9 at FF
     - \-
     - 0 on 296 of 1,476 windows; 58 routing violations, 2 shorts
     - open: slew, routing, lvs, ir; 25 checks pass
   * - top-route-6
     - 311c122, flow e35fd8d, d1b4036
     - top
     - GDS; ECO by one threshold swap, every wire kept
     - +7.7 (flow's own timing, extracted)
     - 0
     - +7.0 at SS, +2.0 at FF (flow's own timing)
     - 0
     - 0 after eight passes
     - route 81 min; 675 slew buffers at global route
   * - signoff-top-5
     - 311c122, flow d1b4036
     - top
     - full sign-off, stopped during DRC
     - +8.9
     - \-
     - +2.0 at FF
     - \-
     - not finished
     - every finished check met; four stale pending rows
   * - signoff-top-6
     - 311c122, flow d1b4036
     - top
     - full sign-off: SIGNOFF PASS
     - +8.9
     - \-
     - +2.0 at FF
     - \-
     - 0 on 296 of 1,476 windows; 0 routing violations, LVS clean
     - IR 1.71%, 203.0 mW, 29 checks pass
   * - flat-timing-3
     - 311c122, flow 403c403
     - both
     - flat timing on the layouts of signoff-top-5 and signoff-part-4
     - -50.5
     - -128.8
     - -5.7
     - \-
     - \-
     - farthest-bank path +228.9 setup, -0.019 hold
   * - top-grt-7
     - 311c122, flow 9b7ccd5 and trials
     - top
     - global route, three trials in a scratch clone
     - -2.12, -30.77, -119.07
     - \-
     - +6.27, -17.34, +6.27
     - 0
     - \-
     - view hold derate kept; scan input views at a 100 ps edge dropped
   * - make-signoff-1
     - 311c122, flow 9b7ccd5 then e024efd
     - both
     - partition to views and sign-off; top to route, stopped in its ECO
     - partition +9.86; top -5.2 routed, +3.1 after slew repair and a swap
     - \-
     - partition +4.92; top -2.1 at FF before the ECO's hold repair
     - 0
     - partition 0 (sign-off); top route 0 violations
     - clean checkout; partition identical to part-route-4; SIGNOFF PASS, 27 checks
   * - make-signoff-2
     - 99d94cd, flow 70b6869
     - both
     - partition sign-off; top to route, stopped in its ECO for an RTL fix
     - partition +9.86; top +11.4 routed
     - \-
     - partition +4.92; top -9.53 at SS on one endpoint before the ECO
     - 0
     - top route 0 violations
     - partition stages reused from make-signoff-1; SIGNOFF FAIL on gatesim (power-up state, seed 2), mended by commit 89e64ba
   * - eco-test
     - make-signoff-2's ECO database, flow trial
     - top
     - ECO second session routing only the changed cell's nets among kept wires
     - \-
     - \-
     - \-
     - \-
     - 270 violations at 30% of the first pass after 8 minutes, 17.5 GB
     - the router took up every net with a guide, not only the changed ones; stopped, trial dropped
   * - signoff-part-5
     - 89e64ba, partition of make-signoff-1
     - partition
     - sign-off, step of make-signoff-3
     - +9.86
     - \-
     - +4.92
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 28 checks; gatesim passes from every power-up state
   * - make-signoff-3
     - 89e64ba, constraints 0971029 from the ECO on
     - both
     - partition sign-off; top from synthesis to GDS; checks
     - partition +9.86; top +3.2 routed, -45.3 in sign-off after the ECO's route
     - \-
     - partition +4.92; top -1.2 at FF before the ECO's hold repair
     - 0
     - top route 0, ECO route 0
     - partition stages reused; three steps by hand, listed in the record
   * - signoff-top-7
     - 89e64ba, constraints 0971029
     - top
     - sign-off with --record, step of make-signoff-3
     - -45.3
     - \-
     - +4.0
     - 0
     - 0 on the drawn windows
     - SIGNOFF FAIL: crossings (scan_in as asynchronous) and setup (lens_ready)
   * - flat-timing-4
     - 89e64ba, layouts of signoff-top-7 and signoff-part-5
     - both
     - flat timing, by hand in make-signoff-3
     - -32.8
     - \-
     - +4.6
     - \-
     - \-
     - the flat hold miss is gone with the view hold derate; farthest-bank path +254.3 setup, +14.9 hold
   * - signoff-top-8
     - 89e64ba, final stage 496d527, constraints 3031c90
     - top
     - sign-off with --record of make-signoff-3's top after the final stage's swaps
     - +3.8
     - \-
     - +4.0 (SS), +4.6 (FF)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF PASS, 29 checks
   * - flat-timing-5
     - 89e64ba, layouts of signoff-top-8 and signoff-part-5
     - both
     - flat timing
     - +3.8
     - \-
     - +4.6
     - \-
     - \-
     - flat timing met; farthest-bank path +254.3 setup, +14.9 hold
   * - make-signoff-4
     - 223e408, from the ECO e480178
     - both
     - partition sign-off; top to route and into its ECO; lost with the machine
     - partition +9.86; top +15.0 routed
     - \-
     - partition +4.92; top +0.4 at FF before the ECO's route
     - 0
     - top route 0 violations
     - stopped to apply the ECO hold rule of e480178, restarted, then lost when the machine was replaced; nothing reached GDS
   * - make-signoff-5
     - bfc6395
     - both
     - clean checkout, partition and top from synthesis to GDS, both sign-offs, the project's checks
     - partition +9.86; top +15.0 routed, +17.5 after the ECO
     - \-
     - partition +4.92; top +0.4 at FF before the ECO's hold repair, +10.0 after it
     - 0
     - partition and top routes 0 violations, ECO routes 0
     - one make at one commit, nothing by hand; top sign-off fails on one hold path (run signoff-top-9)
   * - signoff-part-6
     - bfc6395, database of make-signoff-5
     - partition
     - sign-off with --record, step of make-signoff-5
     - +9.86
     - \-
     - +4.92
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 27 checks; figures equal signoff-part-5's
   * - signoff-top-9
     - bfc6395, database of make-signoff-5
     - top
     - sign-off with --record, step of make-signoff-5
     - +17.5
     - \-
     - -2.6 (SS), +4.1 (FF)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF FAIL: slack, hold at SS on one core_clk to axil_clk scan path in u_axil_regs; listed in signoff/pending
   * - flat-timing-6
     - bfc6395, layouts of signoff-top-9 and signoff-part-6
     - both
     - flat timing, by hand after make-signoff-5
     - +17.5
     - \-
     - +4.1 (FF)
     - \-
     - \-
     - flat timing met; farthest-bank paths +302.8 setup, +14.9 hold; hold at SS not in its scope
   * - signoff-top-10
     - 3991a0e, make-signoff-5's ECO database with the final stage again
     - top
     - sign-off with --record after the final stage's hold swaps at SS
     - +17.5
     - \-
     - +17.4 (SS), +4.1 (FF)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF PASS, 29 checks
   * - repeat-1
     - 0ad829b, make-signoff-5's 3_place.odb
     - partition
     - the tree stage four times on one input
     - \-
     - \-
     - \-
     - \-
     - \-
     - three distinct databases from four runs; optimize_mirroring's count differs (23,355 to 23,356), all before it equal
   * - make-signoff-6
     - 0ad829b
     - both
     - clean checkout, partition and top from synthesis to GDS, both sign-offs, the project's checks
     - partition +8.89; top +12.7 routed, +11.6 after the ECO
     - \-
     - partition +6.07; top +3.2 at FF before the ECO's hold repair, +10.0 after it
     - 0
     - partition and top routes 0 violations, ECO routes 0
     - one make at one commit, nothing by hand; top sign-off fails on slew and rtl (run signoff-top-11)
   * - signoff-part-7
     - 0ad829b, database of make-signoff-6
     - partition
     - sign-off with --record, step of make-signoff-6
     - +8.89
     - \-
     - +6.07
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 27 checks
   * - signoff-top-11
     - 0ad829b, database of make-signoff-6
     - top
     - sign-off with --record, step of make-signoff-6
     - +11.6
     - \-
     - +19.6 (SS), +0.9 (FF)
     - 0
     - 0 on sign-off's windows
     - SIGNOFF FAIL: electrical (slew 0.4175 ns at SS on a tree-stage hold cell's net after the ECO's route), rtl (2,643 registers reported as differing; the same check passes on make-signoff-5's database); listed in signoff/pending
   * - flat-timing-7
     - 0ad829b, layouts of signoff-top-11 and signoff-part-7
     - both
     - flat timing, by hand after make-signoff-6
     - +11.6
     - \-
     - +0.9 (FF)
     - \-
     - \-
     - flat timing met; farthest-bank paths +359.2 setup, +14.8 hold
   * - top-eco-s13
     - 8968c7a
     - top
     - make top-eco in make-signoff-6's clone: synthesis with the arrays mapped word by word, to the ECO
     - +1.8 routed, +11.6 in the ECO's SS session
     - \-
     - -4.6 at FF before the ECO's hold repair, +10.0 after it
     - 0
     - route and ECO route 0 violations
     - partition stages up to date; 41,011 cells at synthesis
   * - make-signoff-7
     - 73875cc, top through the ECO from top-eco-s13
     - both
     - make signoff RECORD=1 in the same clone; two earlier starts at beb2612 and 73875cc stopped (runs/make-signoff-7.rst)
     - top -12.5 on the ECO's wires, +7.5 after three threshold swaps
     - \-
     - top +25.2 (SS), +4.3 (FF)
     - 0
     - 0
     - top sign-off fails on clock slew at TT (run signoff-top-12)
   * - signoff-part-8
     - 73875cc, database of make-signoff-6
     - partition
     - sign-off with --record, step of make-signoff-7
     - +8.89
     - \-
     - +6.07
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 27 checks
   * - signoff-top-12
     - 73875cc, database of make-signoff-7
     - top
     - sign-off with --record, step of make-signoff-7
     - +15.1
     - \-
     - +25.2 (SS), +4.3 (FF)
     - 0
     - 0 on sign-off's windows
     - SIGNOFF FAIL: clocks (clock slew 100.84 ps at TT on 9 pins behind a u_line_writer clock gate); rtl and electrical pass every item and fail only on their pending rows, now removed
   * - flat-timing-8
     - 73875cc, layouts of signoff-top-12 and signoff-part-8
     - both
     - flat timing, by hand after make-signoff-7
     - +15.1
     - \-
     - +4.3 (FF)
     - \-
     - \-
     - flat timing met in both modes; farthest-bank paths +348.2 setup, +14.2 hold at their worst stage; IR split by hand passes (VSS 2.184% at both levels)
   * - make-signoff-8
     - bb6109b, top from the ECO on; then 8a1ad16
     - both
     - make signoff RECORD=1 in make-signoff-7's clone: the ECO with the clock leaf split, final stage, GDS and every step; run again at 8a1ad16 with the stale pending row removed (runs/make-signoff-8.rst)
     - top -7.5 after the split in the ECO's SS session, +11.6 after one swap; -13.0 on the ECO's wires, +1.3 after two threshold swaps
     - \-
     - top -10.4 at FF before the ECO's hold repair, +10.0 after it (136 hold buffers); +23.3 (SS), +6.6 (FF) final
     - 0
     - ECO route 0 violations
     - clock slew at TT 31.0 ps in the final stage's report; all 49,695 nets routed again
   * - signoff-part-9
     - bb6109b, database of make-signoff-6
     - partition
     - sign-off with --record, step of make-signoff-8
     - +8.89
     - \-
     - +6.07
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 27 checks
   * - signoff-top-13
     - bb6109b, database of make-signoff-8
     - top
     - sign-off with --record, step of make-signoff-8
     - +1.3
     - \-
     - +23.3 (SS), +6.6 (FF)
     - 0
     - 0 on sign-off's windows
     - SIGNOFF FAIL: clocks fails only on its pending row (clock slew 30.98 ps at TT, 0 of 7,886 pins over 60 ps); every other check passes
   * - signoff-part-10
     - 8a1ad16, database of make-signoff-6
     - partition
     - sign-off with --record, second run of make-signoff-8
     - +8.89
     - \-
     - +6.07
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 27 checks
   * - signoff-top-14
     - 8a1ad16, database of make-signoff-8
     - top
     - sign-off with --record, second run of make-signoff-8
     - +1.3
     - \-
     - +23.3 (SS), +6.6 (FF)
     - 0
     - 0 on sign-off's windows
     - SIGNOFF PASS, 29 checks; clock slew 30.98 ps at TT
   * - flat-timing-9
     - 8a1ad16, layouts of signoff-top-14 and signoff-part-10
     - both
     - flat timing, step of make-signoff-8's second run
     - +1.3
     - \-
     - +6.1 (FF)
     - \-
     - \-
     - flat timing met in both modes; farthest-bank paths +337.9 setup, +14.8 hold at their worst stage; IR split passes (VSS 2.184% at both levels)
   * - make-signoff-9
     - caec23a, 614f9f0 from the partition's tree on
     - both
     - make signoff RECORD=1 from a clean clone; the partition built and signed off, the top cut off in detailed routing when the machine was replaced; every file lost (runs/make-signoff-9.rst)
     - partition +2.2 at the final stage
     - \-
     - partition +4.2 at the final stage
     - 0
     - \-
     - 52,069 cells at synthesis
   * - signoff-part-11
     - 614f9f0, database of make-signoff-9
     - partition
     - sign-off with --record, step of make-signoff-9 (lost)
     - \-
     - \-
     - \-
     - \-
     - \-
     - SIGNOFF FAIL, 24 checks passed: port skew 58.28 ps at SS, VDD drop 0.530%
   * - signoff-part-12
     - 2599799, database of make-signoff-9
     - partition
     - sign-off with --record and the two pending rows, by hand (lost)
     - +4.48
     - \-
     - +4.93
     - 0
     - \-
     - SIGNOFF OPEN; 43.365 mW; make bank-power: history banks 0.997 and 1.004 mW

   * - make-signoff-10
     - 5c4fb80
     - both
     - make signoff RECORD=1 from a clean checkout, every stage from nothing (runs/make-signoff-10.rst)
     - partition +2.17, top +0.7 at their final stages
     - \-
     - partition +4.19; top +3.2 (FF), +22.9 (SS) at the final stage
     - 0
     - \-
     - partition 52,069 cells at synthesis
   * - signoff-part-13
     - 5c4fb80, database of make-signoff-10
     - partition
     - sign-off with --record, step of make-signoff-10
     - +4.48
     - \-
     - +4.93
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF OPEN, 24 passed; open on the pending rows alone (port skew 58.28 ps at SS, VDD drop 0.530%); 43.365 mW; make bank-power passes
   * - signoff-top-15
     - 5c4fb80, database of make-signoff-10
     - top
     - sign-off with --record, step of make-signoff-10
     - +0.7
     - \-
     - +22.9 (SS), +3.2 (FF)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF FAIL, 26 passed: data slew at FF 0.3224 ns on 5 pins (now pending); levels open; 188.9 mW; clock slew 26.77 ps at TT
   * - flat-timing-10
     - 5c4fb80, layouts of signoff-top-15 and signoff-part-13
     - both
     - flat timing and IR split, by hand after make-signoff-10's steps
     - +0.7
     - \-
     - +3.2 (FF)
     - \-
     - \-
     - flat timing met in both modes; farthest-bank paths +359.0 setup, +18.6 hold at their worst stage; IR split fails on the partition's VDD 0.530% alone (2.070% in all)
   * - part-cts-1
     - 8739800 (tree stage), beside make-signoff-10
     - partition
     - tree stage with late port gates taken off the delay buffers; route at six threads; ECO stopped by the memory guard (runs/part-cts-1.rst)
     - +4.3 before the ECO
     - \-
     - -0.4 (FF) before the ECO
     - 0
     - \-
     - latest port register +28.8 ps at the tree, +40.2 ps routed (make-signoff-10: +43.7, +58.8); not signed off
   * - make-signoff-11
     - 89c1242 (partition), d398bc2 (top and later steps)
     - both
     - make signoff RECORD=1 from a clean checkout, every stage from nothing (runs/make-signoff-11.rst)
     - partition +15.73, top +7.1 at their final stages
     - \-
     - partition -14.86; top +2.5 (FF), +25.7 (SS) at the final stage
     - 0
     - \-
     - partition 52,069 and spine 40,907 cells at synthesis; rail-end straps; scan_en timed in shift
   * - signoff-part-14
     - 89c1242, database of make-signoff-11
     - partition
     - sign-off with --record, step of make-signoff-11
     - +15.73
     - \-
     - -14.86 (FF), one scan hop
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF FAIL, 23 passed: hold at one endpoint (now pending); port skew 36.8 ps and VDD drop 0.256% met, their pending rows removed; 43.361 mW
   * - signoff-top-16
     - d398bc2, database of make-signoff-11
     - top
     - sign-off with --record, by hand after the step runner held it back
     - +7.08
     - \-
     - +20.1 (SS), +2.48 (FF)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF FAIL, 26 passed: only the two FF slew pending rows, which no longer fail, and levels; data slew 0.3137 ns at FF; 188.9 mW; clock slew 32.6 ps at TT
   * - flat-timing-11
     - d398bc2, layouts of signoff-top-16 and signoff-part-14
     - both
     - flat timing and IR split, by hand after make-signoff-11's steps
     - +7.1
     - \-
     - -14.9 (FF), the partition's scan hop in each copy
     - \-
     - \-
     - flat setup met in both modes (+127.7 in shift); hold fails on 4 endpoints, the partition's miss in each copy; farthest-bank paths +354.8 setup, +9.7 hold at their worst stage; IR split passes (1.795% VDD, 1.819% VSS in all)
   * - part-eco-3
     - 361bfd8 (second ECO pass), on make-signoff-11's first-pass database
     - partition
     - second ECO pass, final stage, views and sign-off in a scratch folder (runs/part-eco-3.rst)
     - +17.48
     - \-
     - +6.19 (FF)
     - 0
     - 0 on 65 of 324 windows
     - every check passes but the six hold pending rows, which no longer fail, and two figures recorded before make-signoff-11
   * - make-signoff-12
     - 361bfd8
     - partition
     - make signoff RECORD=1 in make-signoff-11's clone: partition ECO, second ECO pass, final stage and views, its sign-off; the top stopped at its start (runs/make-signoff-12.rst)
     - +17.48 at the final stage
     - \-
     - +6.01 at the final stage
     - 0
     - \-
     - the partition's databases and views byte for byte those of part-eco-3; the top, whose tree stage reruns on the new views, not rebuilt
   * - signoff-part-15
     - 361bfd8, database of make-signoff-12
     - partition
     - sign-off with --record, step of make-signoff-12
     - +17.48
     - \-
     - +6.19 (FF), +22.8 (SS)
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 26 passed; port skew 35.4 ps; VDD drop 0.257%; 43.361 mW
   * - make-signoff-13
     - 5d045a5
     - both
     - make signoff RECORD=1 in make-signoff-12's clone: partition up to date, its sign-off, the top from its tree stage; the top's sign-off stopped after its slack check failed (runs/make-signoff-13.rst)
     - top +0.2 at the final stage
     - \-
     - top -0.7 (FF) at the final stage, one scan hop
     - 0
     - \-
     - the top's ECO route of every net left the hop 10.7 ps under the ECO's own figure
   * - signoff-part-16
     - 5d045a5, database of make-signoff-12
     - partition
     - sign-off with --record, step of make-signoff-13
     - +17.48
     - \-
     - +6.19 (FF), +22.8 (SS)
     - 0
     - 0 on 65 of 324 windows
     - SIGNOFF PASS, 26 passed; figures equal to signoff-part-15's
   * - signoff-top-17
     - 5d045a5, database of make-signoff-13
     - top
     - sign-off, step of make-signoff-13, stopped after 7.5 minutes
     - \-
     - \-
     - -0.726 (FF), one scan hop
     - \-
     - \-
     - slack fails on u_read_xbar/out_data_q[7][2] to u_line_writer/wr_addr_q[3][3]/SI in both modes; nothing recorded
   * - make-signoff-14
     - 9dd4f82
     - top
     - the top's final stage again with hold swaps at FF, its views, checks and sign-off, flat timing and the IR split, in the same clone (runs/make-signoff-14.rst)
     - +0.2 at the final stage
     - \-
     - +3.3 (FF) at the final stage
     - 0
     - \-
     - three threshold swaps to slower twins; every step passes
   * - signoff-top-18
     - 9dd4f82, database of make-signoff-14
     - top
     - sign-off with --record, step of make-signoff-14
     - +0.23
     - \-
     - +3.26 (FF), +20.5 (SS)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF PASS, 28 passed, levels among them (the partition's report is signoff-part-16); 188.9 mW; clock slew 31.6 ps at TT; data slew 0.2896 ns at SS, 0.2621 ns at FF
   * - flat-timing-12
     - 9dd4f82, layouts of signoff-top-18 and signoff-part-16
     - both
     - flat timing and IR split, steps of make-signoff-14
     - +0.2
     - \-
     - +3.3 (FF)
     - \-
     - \-
     - flat timing met in both modes (+82.3 setup in shift); farthest-bank paths +348.9 setup, +10.3 hold at their worst stage; IR split passes (1.796% VDD, 1.818% VSS in all)
   * - make-signoff-15
     - bda726d
     - top
     - the top's final stage again with setup swaps aimed at +5 ps, its views, checks and sign-off, flat timing and the IR split, in the same clone (runs/make-signoff-15.rst)
     - +7.0 at the final stage
     - \-
     - +3.3 (FF) at the final stage
     - 0
     - \-
     - eight setup swaps to faster twins, three hold swaps to slower twins; every step passes
   * - signoff-top-19
     - bda726d, database of make-signoff-15
     - top
     - sign-off with --record, step of make-signoff-15
     - +6.99
     - \-
     - +3.26 (FF), +20.5 (SS)
     - 0
     - 0 on 296 of 1,476 windows
     - SIGNOFF PASS, 28 passed, levels among them (the partition's report is signoff-part-16); other figures as in signoff-top-18
   * - flat-timing-13
     - bda726d, layouts of signoff-top-19 and signoff-part-16
     - both
     - flat timing and IR split, steps of make-signoff-15
     - +7.0
     - \-
     - +3.3 (FF)
     - \-
     - \-
     - flat timing met in both modes (+82.3 setup in shift); farthest-bank paths +348.9 setup, +10.3 hold at their worst stage; IR split passes (1.796% VDD, 1.818% VSS in all)

Records of the runs that changed the design are in this folder.

Make signoff 5: a clean checkout to the end at one commit
=========================================================

``make signoff RECORD=1`` in a fresh clone of commit ``bfc6395`` on a
replaced machine, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started at 21:59. Nothing was done
by hand during the run and the clone did not move. It ended at 03:01 with
the top's sign-off failing on one hold path; flat timing and the IR split,
which need that step, then did not run, and were run by hand afterwards on
the same databases (below). Logs in the clone's ``build/steps/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fourstate, latency
     - pass
     - 5 s, 25 s
   * - part-build (``make part-views``)
     - pass
     - 5,945 s: synthesis 141 s, placement stages 196 s, tree 226 s,
       global route 262 s, route 2,446 s, ECO 2,460 s, final 104 s, views
       107 s
   * - part-signoff (``-j 6 --record``, beside the top's build)
     - SIGNOFF PASS, 27 checks (run signoff-part-6)
     - 1,310 s
   * - top-build (``make top-gds``, 12 threads)
     - pass
     - 9,986 s: abstract to placement 339 s, tree 690 s, global route
       1,614 s, route 3,426 s, ECO 3,564 s, final 304 s, GDS 40 s
   * - power-sources, utilization, slvt-share, scan-in-proof
     - pass
     - 5 to 35 s
   * - scan-flush
     - pass: 4 of 4 partition chains and 20 of 20 top chains flushed, and each break case
       failed as it must
     - 9 minutes, beside the top's sign-off
   * - top-signoff (``-j 13 --record``)
     - SIGNOFF FAIL: 28 passed, ``slack`` failed (run signoff-top-9)
     - about 31 minutes
   * - flat-timing, ir-split
     - not run by the step runner, since top-signoff failed; run by hand
       on the same databases (below)
     - \-

The partition
-------------

Its sign-off figures equal those of run signoff-part-5 to the digit:
setup +9.864 ps at SS, hold +4.916 ps at FF, 333,209 um of wire, 46.886 mW
(written as 46.8859 mW), 52,065 cells at synthesis. Of its recorded
figures only the power's rounding moved. The ECO added 115 hold buffers
and routed all 60,496 nets again.

The top
-------

- Tree: 5,559 hold buffers at the both-corner repair with the view hold
  derate, then 97 at WC and 27 at BC.
- Global route: setup -1.31 ps after repair, hold +9.20 ps, as in run
  make-signoff-4 at eight threads.
- Route: 0 violations in 55 minutes at twelve threads, peak 21.1 GB.
- ECO, session at SS: setup +15.0 ps as routed, 12 slew misses mended by 4
  buffers on 10 nets and 22 resized cells (26 cells changed), hold at SS
  +3.0 ps. These equal run make-signoff-4's figures at eight threads.
- ECO, session at FF: hold +0.4 ps; under commit ``e480178``'s rule it was
  repaired to +10.0 ps with 103 hold buffers on 102 endpoints, and all
  50,257 routed nets were routed again (0 violations, 53 minutes, peak
  24.0 GB).
- Final: setup +17.5 ps at SS on the ECO's wires, so the threshold-twin
  session listed no swap.

The top's sign-off (run signoff-top-9)
--------------------------------------

One of 17,636 hold endpoints misses, at SS in both modes:
``u_axil_regs/active_mask_q[1][347]`` (``core_clk``) QN straight to the SI
pin of ``u_axil_regs/w_data_q[29]`` (``axil_clk``), -2.6 ps. The scan chain
joins the two flops by location. At SS the capture clock reaches its flop
at 547.1 ps, through the divider's seven delay buffers and its clock gate,
and the launch clock its flop at 463.2 ps; with 10 ps of uncertainty and
19.1 ps of common-path pessimism given back, the data path's 72.4 ps (the
flop's clock-to-output and 2 ps of wire) falls 2.6 ps short. The same path holds +5.1 ps at TT. At FF
the worst hold is +4.1 ps on another such scan path in the register file.

The flow did not see it: the ECO's session at SS read hold +3.0 ps before
the route of every net, and its FF session and the final stage look at
hold at FF and setup at SS only. After that route sign-off read hold at FF
5.9 ps under the flow's +10.0 ps, as in run make-signoff-3 (5.4 ps).

Every other figure passed: setup +17.5 ps at SS, clock slew 57.4 ps at TT
(60), port registers within 34.7 ps of the mean arrival at SS, 31.0 ps at
TT and 28.5 ps at FF (sign-off's limit 50 ps), data slew 0.3086 ns at SS
(0.32), IR drop VSS 1.712% and VDD 1.664%, 203.0 mW, DRC 0 on 296 of 1,476
windows, coverage 97.0% of lines and 96.1% of branches, mutants 28 of 30
and 19 of 20 with the survivors 6, 33 and 104 as before.

By hand after the run
---------------------

- ``make ir-split`` on the two sign-off reports: pass. VSS 0.472% and
  1.712%, 2.183% in all; VDD 0.469% and 1.664%, 2.133% in all.
- ``make flat-timing`` on the two sign-off layouts (run flat-timing-6):
  met, setup +17.5 ps at SS and hold +4.1 ps at FF in both modes; the
  farthest-bank paths +302.8 ps setup and +14.9 ps hold at their worst
  stages. It checks hold at FF only, so it does not see the miss at SS.

After the run: hold at SS in the final stage (run signoff-top-10)
-----------------------------------------------------------------

Commit ``3991a0e`` adds hold at SS to the final stage's first session
(``flow/scripts/top_final_swaps.tcl``): on the ECO's routed wires, each
endpoint that misses hold at SS has its launching cell swapped to the next
slower threshold twin, kept only if that endpoint's hold rises and the
design's worst setup at SS does not fall. A swap keeps every wire. In the
clone of this run, ``make top-gds`` at that commit ran the final and GDS
stages again on this run's ECO database (the stages before it up to date
by content): the session swapped one cell,
``u_axil_regs/active_mask_q[1][347]`` from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx1_ASAP7_75t_R``, hold at that endpoint -2.6 to +24.3 ps; worst hold
at SS +19.3 ps and worst setup +17.5 ps in the flow's timer. A trial
session on the final database had given the same figures before the stage
was written. Sign-off of the new database (run signoff-top-10, ``-j 10
--record``, beside a CI dry run): SIGNOFF PASS, 29 checks, in 2,193 s
(``drc`` the last). Hold at SS +17.4 ps (``scan_in[3]`` to
``u_axil_regs/w_data_q[31]`` SI), at FF +4.1 ps; setup at SS +17.5 ps; of
the recorded figures only ``hold_slack_ns`` moved (-0.002597 to
0.004082 ns). The ``pdaf_top:slack`` row left ``signoff/pending``.

What it leaves
--------------

``make signoff`` runs from a clean checkout to its end at one commit in
about five hours, and reproduces the partition's signed-off figures. At
commit ``bfc6395`` the top's sign-off fails on one hold path at SS. The
final stage of commit ``3991a0e`` mends it with one threshold swap, and
that database passes sign-off (run signoff-top-10); it was made by ``make
top-gds`` in the same clone, not by a whole ``make signoff`` at that
commit, which is still to run.

Make signoff 14: both levels signed off
=======================================

The sign-off steps of ``make signoff RECORD=1`` for the top, at commit
``9dd4f82``, in the clone of run make-signoff-13, from 22:50 on 2026-12-25:
``run_steps.py --signoff top-build top-views power-sources scan-flush
utilization slvt-share scan-in-proof top-signoff flat-timing ir-split
--record``. The partition's steps were not named: its database, views and
sign-off (run signoff-part-16, SIGNOFF PASS) are those of run
make-signoff-13, whose partition inputs are the same files. The top's
stages up to the ECO were up to date by their content; the final stage
reran, since its scripts changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - top-build (``make top-gds``)
     - pass: final stage and GDS
     - 400 s
   * - top-views, power-sources, utilization, slvt-share, scan-in-proof,
       scan-flush
     - pass
     - 125 s (views), 435 s (scan flush)
   * - top-signoff (``-j 13 --record``, run signoff-top-18)
     - SIGNOFF PASS: 28 passed
     - 1,675 s
   * - flat-timing (run flat-timing-12), ir-split
     - pass
     - 355 s, 5 s

Final stage: one setup swap at SS (setup -0.5 to +0.2 ps), one slew swap
at SS, then three hold swaps at FF to slower twins
(``u_read_xbar/out_data_q[7][2]`` and ``queue_valid_q[2][3]`` SDFHx1 L to
R, ``u_read_xbar/place4904`` BUFx2 L to R): hold at FF -0.7 to +3.3 ps,
setup and hold at SS unchanged (+0.2 ps, +26.8 ps), no wire changed.

Sign-off (run signoff-top-18): setup +0.233 ps at SS
(``u_kalman/product_q[4]`` to ``regs_q[211]``), hold +3.263 ps at FF (the
scan hop ``u_kalman/regs_q[93]`` to ``regs_q[65]``) and +20.5 ps at SS;
shift setup +1,648 ps (``scan_en`` to an SE pin); port registers within
17.8 ps of the mean at SS; clock slew 31.6 ps at TT; data slew 0.2896 ns
at SS and 0.2621 ns at FF; IR drop VSS 1.583%, VDD 1.539%; 188.9 mW;
routing, DRC on 296 of 1,476 windows and LVS (metal traced to the pins)
clean; gate simulation 22 of 22; mutants 28 of 30 and 19 of 20 (survivors
5, 34 and 104); coverage 97.7% of lines and 96.8% of branches; levels
passes on the partition's SIGNOFF PASS. Its figures were recorded in
runs/signoff.csv.

Flat timing (run flat-timing-12): setup +0.2 ps at SS and hold +3.3 ps at
FF in functional mode, +82.3 ps and +3.3 ps in shift, no endpoint missed;
the farthest-bank paths +348.9 ps setup and +10.3 ps hold at their worst
stage. IR split: VDD 1.796% and VSS 1.818% in all, each level within its
share. Scan flush: 4 of 4 partition chains and 20 of 20 top chains, each
break case failing as it must.

The top's setup margin, +0.2 ps at SS, is the thinnest figure of the run.

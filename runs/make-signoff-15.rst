Make signoff 15: the top's setup margin
=======================================

The top's sign-off steps of ``make signoff RECORD=1`` at commit ``bda726d``,
in the clone of runs make-signoff-13 and make-signoff-14, from 23:46 on
2026-12-25, named as in run make-signoff-14. The partition's database,
views and sign-off (run signoff-part-16) are those of run make-signoff-13;
the top's stages up to the ECO were up to date by their content, and the
final stage reran, since its first session changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - top-build (``make top-gds``)
     - pass: final stage and GDS
     - 410 s
   * - top-views, power-sources, utilization, slvt-share, scan-in-proof,
       scan-flush
     - pass
     - 125 s (views), 425 s (scan flush)
   * - top-signoff (``-j 13 --record``, run signoff-top-19)
     - SIGNOFF PASS: 28 passed
     - 1,710 s
   * - flat-timing (run flat-timing-13), ir-split
     - pass
     - 345 s, 5 s

Final stage: eight setup swaps at SS to faster twins (one in
``u_line_writer``, seven in ``u_kalman``), setup -0.5 to +7.0 ps; one slew
swap at SS; the nine kept at FF (hold there -0.7 ps before its own swaps);
three hold swaps at FF to slower twins, hold at FF +3.3 ps; all judged
again at SS (setup +7.0 ps, hold +26.8 ps). No wire changed.

Sign-off (run signoff-top-19): setup +6.99 ps at SS (``u_kalman/product_q[4]``
to ``regs_q[211]``), hold +3.26 ps at FF (the scan hop
``u_kalman/regs_q[93]`` to ``regs_q[65]``) and +20.5 ps at SS; every other
figure as in run signoff-top-18 (port registers within 17.8 ps of the mean
at SS, clock slew 31.6 ps at TT, data slew 0.2896 ns at SS and 0.2621 ns at
FF, IR drop VSS 1.583% and VDD 1.539%, 188.9 mW, routing, DRC on 296 of
1,476 windows and LVS clean, mutants 28 of 30 and 19 of 20, coverage 97.7%
and 96.8%); levels passes on the partition's SIGNOFF PASS. Its figures were
recorded in runs/signoff.csv.

Flat timing (run flat-timing-13): setup +7.0 ps at SS and hold +3.3 ps at
FF, +82.3 ps and +3.3 ps in shift; the farthest-bank paths +348.9 ps setup
and +10.3 ps hold at their worst stage. IR split, SLVT share (partition
10.8%, spine 12.4%), utilization and the scan flush (4 of 4 and 20 of 20
chains) pass as in run make-signoff-14.

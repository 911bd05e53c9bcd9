Sign-off 3 of the top (partial: no DRC or function checks)
==========================================================

A sign-off run of ``pdaf_top`` on the route stage's database of run
top-route-5 without the ECO, finished by hand with the final stage's
commands, with the partition's final views and the GDS of run part-route-4:

::

   signoff run signoff/pdaf_top.toml -D part_views=build/flow/pdaf_part/views \
     --only lock,size,design,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels \
     --out build/so-top-3 -j 8

drc, bench, coverage, mutants, gatesim, equiv and rtl were left out, for
want of time in the session (drc is most of a top run). It is not a full
sign-off run, and its verdict is not a sign-off verdict:

::

   SIGNOFF FAIL pdaf_top (not signed off): 16 passed; failed: ir, slack; open: routing, lvs, electrical;
   not run: bench, coverage, mutants, gatesim, equiv, rtl, frozen, antenna, drc, rebuilt, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass (failed only on its stale pending row, now removed)
     - setup +10.2 ps at SS (``u_kalman/partial_pass_q[1]`` to
       ``u_kalman/total_q[60]``), hold +13.7 ps at SS and +2.9 ps at FF,
       both modes; shift setup +4,538.7 ps
   * - clocks
     - pass
     - clock slew 47.5 ps at TT; port registers within 18.8 ps of the mean
   * - electrical
     - fail (open)
     - data slew 0.357 ns at SS on 61 pins, 47 at TT, 64 at FF, all in
       ``u_read_xbar``; no port without a buffer
   * - lvs
     - fail (open)
     - 2 shorts: ``ln_req_addr[28]``, ``ln_req_addr[31]`` and ``net12449``
       into ``u_part_ne``; the inside of ``u_part_se`` to
       ``u_read_xbar/net4787``
   * - routing
     - fail (open)
     - 58 violations (shorts and metal spacing on M2 to M6), every one a
       top wire against a copy's shapes within about 1.5 um of the copies'
       corners by the die centre (x 171 to 234 um, y 172 to 180 um)
   * - ir
     - fail
     - VSS 2.93% (20.5 mV) in ``u_part_se``, VDD 2.80% (19.6 mV) in
       ``u_part_nw``, against 2.5%, from the 111 and 110 feed points of
       ``power.sources``
   * - levels
     - pass
     - the partition's own run says PASS (run signoff-part-4)
   * - lock, size, design, structure, crossings, placement, macros, grid,
       power, corners, parasitics, sdc, constrained, exceptions
     - pass
     - 202.9 mW on the workload, 470,211 um of wire

Against run signoff-top-2, the tree balanced to the routed partition and the
hold repair one corner at a time cleared every hold miss (-103.0 ps at SS
to +13.7 ps), and the port buffers at the tree cleared the bare ports. The
slew misses remain, since the ECO that repaired them did not finish (run
top-route-5). The top was routed against the route-stage partition LEF,
whose obstructions cover the final LEF's, and still has 58 violations at the
copies' inner corners, near the pins; the cause is not found yet. The IR
drop was not known before (its run lost its report). Each failure is a row
in ``signoff/pending``.

Not run or not judged
---------------------

DRC, the function checks (bench, coverage and mutants run in CI on the RTL;
gatesim, equiv and rtl on the netlists were not run), and flat timing on
this layout.

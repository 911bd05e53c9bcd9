Sign-off 6 of the top: SIGNOFF PASS
===================================

A full sign-off run of ``pdaf_top``, every check, on the database of run
top-route-6 (RTL of commit ``311c122``, flow of commit ``d1b4036``), with the
partition's final views (written again with the input slew limit, commit
``e35fd8d``) and GDS of run part-route-4, 13 cores, ``signoff/pending`` of
commit ``403c403``:

::

   signoff run signoff/pdaf_top.toml -D part_views=build/flow/pdaf_part/views \
     -j 13 --out build/so-top-6 --record

::

   SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 40 minutes, most of it in DRC.

Run signoff-top-5 was the same command on the same database with the older
``signoff/pending``. Every check that it finished passed its figures, and
electrical, routing, ir and lvs failed only because their pending rows had
nothing left to hold ("nothing fails under the pending row ...: remove the
row"). It was stopped during DRC, the four rows were removed, and this run
was started; run signoff-top-5's export and parasitics serve flat timing
(run flat-timing-3).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +8.9 ps at SS (``lens_ready`` to the enable of clock gate
       ``u_kalman/_15857_``), +129.8 ps at TT, +194.0 ps at FF; hold +7.0 ps
       at SS, +2.0 ps at FF (``u_read_xbar/queue_addr_q[0][24]`` to
       ``rp_addr_q[1][0]``); shift setup +4,525 ps; the copies timed by
       their views, not flat
   * - clocks
     - clock slew 48.5 ps at TT (limit 60); port registers within 16.6 ps of
       the mean at SS, 9.8 ps at TT, 8.7 ps at FF for ``core_clk`` (limit
       50), within 9.7 ps for ``axil_clk``
   * - electrical
     - data slew 0.304 ns at SS (limit 0.32), no pin over at any corner
   * - routing, lvs
     - 0 violations; 0 shorts and opens, every port labelled on its pin
       (metal and vias traced to the cells' pins; ASAP7 has no LVS deck)
   * - drc
     - 0 judged markers on 296 of the die's 1,476 windows (sign-off's draw);
       239,772 markers in the 19 rules that stock blocks also break are not
       judged by sign-off
   * - ir
     - VSS 1.712% (12.0 mV at ``u_part_se``), VDD 1.664% (11.7 mV at
       ``u_part_nw``), limit 2.5%, from 1,216 and 1,154 feed points
   * - power
     - 203.0 mW on the workload at TT, each copy counted with the 46.89 mW of
       its own run; 100% of 175,286 pins annotated
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass; the same three mutant survivors as in run signoff-top-4
   * - lock, size, design, structure, placement, crossings, grid, macros,
       parasitics, corners, exceptions, constrained, sdc, levels, goals
     - pass

Against run signoff-top-4: the corner shorts and LVS shorts are gone with
the top linked to the routed partition's LEF from the tree on; the crossbar
slew misses are gone with the larger slew margin at global route; the drop
fell from 2.93% to 1.71% with the denser M8 and M9 straps and the feed points
along them. ``make ir-split`` on this run and run signoff-part-4: VSS 0.472%
in the partition and 1.712% above it, 2.183% in all against 3%; VDD 0.469%,
1.664% and 2.133%.

Not judged here: flat timing across the hierarchy, which sign-off does not
do (run flat-timing-3, two rows of ``signoff/pending``), and DRC outside the
296 windows of sign-off's draw.

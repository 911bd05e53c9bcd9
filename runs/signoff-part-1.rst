Sign-off 1 of the partition
===========================

The first full sign-off run of ``pdaf_part``, every check in every mode and
at every corner:

::

   signoff run signoff/pdaf_part.toml -D part_build=build/noeco_part -j 6 --record

It judged the routed database of run part-route-3 (RTL of commit 311c122,
flow of commit 91691b3), filled and streamed to GDS by the final stage's
scripts from the route stage's database, since the ECO stage did not finish
(see part-route-3). ``part_build`` names the folder that held that copy.

::

   SIGNOFF FAIL pdaf_part (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing, drc, lvs
     - pass
     - 0 router violations; the deck ran on 65 of 324 windows; LVS by tracing
       metal to the cells' pins (the kit has no LVS deck)
   * - equiv, rtl, structure, crossings, size
     - pass (rtl failed only on its stale pending row)
     - rtl: 8 of 30,731 compare points rest on 20,000 random cycles
   * - bench, coverage, mutants, gatesim
     - pass
     - lines 99.1%, branches 99.0%, mutants 100% and 95% (control)
   * - placement, grid, macros, parasitics, corners, power
     - pass
     - utilization 53.6%, 46.9 mW on the workload
   * - exceptions, constrained, sdc
     - pass
     - \-
   * - slack
     - fail
     - setup -6.65 ps at SS (func), 9 of 20,387 endpoints; hold +1.9 ps at FF
   * - electrical
     - fail
     - data slew 0.369 ns against 0.32 ns, 115 pins at SS
   * - clocks
     - fail
     - clock slew 74.0 ps against 60 ps at TT on 5 pins; port registers
       within 38.4 ps of the mean arrival (limit 50 ps)
   * - ir
     - fail
     - VSS 0.511% against 0.5%; VDD passes

The setup misses are input port paths that still carry two hold cells,
which the ECO's trim would have stepped down. The slew misses are data nets
that the flow repairs to Liberty's limit rather than to the specification's
0.32 ns. The clock slew miss is one leaf of the register tree. The drop
peaks at the BUFx4 that now drives strip bank 3's clock pin, on the north
edge, furthest from the M6 pins. Each is listed in ``signoff/pending``, and
the row for ``rtl`` is removed.

Not run or not judged
---------------------

The ECO's database, and the partition views that the top was built with,
which came from the global route (run top-route-4). The run was not compared
with ``runs/signoff.csv``, which it wrote.

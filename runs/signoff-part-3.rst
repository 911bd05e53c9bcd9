Sign-off 3 of the partition
===========================

A full sign-off run of ``pdaf_part`` on the database of run part-route-4
(RTL of commit 311c122, flow of commit 6ebce02), every check in every mode
and at every corner:

::

   signoff run signoff/pdaf_part.toml -j 6 --record

::

   SIGNOFF FAIL pdaf_part (not signed off): 24 passed; failed: ir, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three failures are the pending rows alone: each check's own items
passed, and its only failed item was "nothing fails under the pending row
pdaf_part:NAME: remove the row". The rows for electrical, clocks and ir were
removed from ``signoff/pending`` after this run, and the run was repeated
(run signoff-part-4).

Results
-------

Read from ``build/signoff/pdaf_part/report.json`` and the console log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass
     - setup +9.9 ps at SS (func), hold +4.9 ps at FF; shift: setup
       +3,159.9 ps, hold +4.9 ps
   * - electrical
     - pass (failed on its pending row)
     - data slew 0.2912 ns at SS on ``u_strip_banks/_5072_/A`` (limit 0.32);
       capacitance 12.24 fF (limit 23.04)
   * - clocks
     - pass (failed on its pending row)
     - clock slew 44.5 ps at TT (limit 60); port registers within 29.4 ps of
       the mean arrival at SS (limit 50 ps); skew 97.2 ps
   * - ir
     - pass (failed on its pending row)
     - VSS 0.472%, VDD 0.469% (limit 0.5%), both at strip bank 3's clock
       buffer (152.3, 168.5 um)
   * - routing, drc, lvs
     - pass
     - 0 router violations; DRC: 258 rules on 65 of the die's 324 windows,
       0 violations (22,184 markers in 13 rules that stock blocks break too,
       not judged by the check); LVS by tracing metal to the cells' pins (the
       kit has no LVS deck), 0 shorts, 0 of 61,023 nets open
   * - equiv, rtl, structure, crossings, size, design
     - pass
     - compared with ``scan_en`` = 0, ``scan_out`` not compared; rtl: 8 of
       9,901 registers' next states rest on 64 random runs of 20,000 cycles
   * - bench, coverage, mutants, gatesim
     - pass
     - lines 99.1%, branches 99.0%; mutants 100% and 95% (control)
   * - placement, grid, macros, parasitics, corners, power, exceptions,
       constrained, sdc, lock
     - pass
     - utilization 53.6%; 46.9 mW on the workload; 333,209 um of wire

Against run signoff-part-1, the slew margins at global route and in the ECO
cleared the data slew misses (0.369 to 0.291 ns), the ECO's clock repeater
and moved bank clock buffers cleared the clock slew (74.0 to 44.5 ps) and
the drop (0.511% to 0.472%), and the ECO's hold-cell trim cleared setup
(-6.65 to +9.9 ps).

Not run or not judged
---------------------

The run was not compared with ``runs/signoff.csv``, which it wrote (the
record check is N/A). The banks' timing views are typical only, so paths
that touch them are estimates, as sign-off notes.

Sign-off 2 of the top (verdict lost)
====================================

A full sign-off run of ``pdaf_top``, the first to finish, on the route
stage's database of run top-route-4 without the ECO, linked to the routed
partition's LEF of sign-off run signoff-part-1 and finished by the final
stage of commit c0cab71 (unfed edge rails cleared, feed points copied again
from the grid step), with the partition's views and GDS of that run:

::

   signoff run signoff/pdaf_top.toml -D top_build=build/noeco_top -D part_build=build/noeco_part \
     -D part_views=build/noeco_part/views --out build/so-top-2 -j 6 --record

It finished and wrote the top's rows of ``runs/signoff.csv``. The checks
below were read from its console log while it ran; drc and ir had not
finished when it was last read, and the machine was then replaced, with the
log and the report folder, before the verdict was read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, design, structure, crossings, equiv, coverage,
       parasitics, corners, bench, placement, grid, exceptions,
       constrained, clocks, sdc, macros, power, gatesim, rtl, mutants
     - pass
     - 202.852 mW on the workload; 471,308 um of wire
   * - electrical
     - fail
     - data slew 0.378 ns at SS on 109 pins (crossbar); ``scan_in[2]`` and
       ``scan_in[3]`` meet logic with no port buffer
   * - slack
     - fail
     - setup -16.2 ps at SS, ``scan_in[14]`` to ``u_part_sw``; hold -103.0 ps
       at SS, -63.7 ps at TT and -40.9 ps at FF, ``scan_in[3]`` to the
       ``axil_clk`` registers' scan inputs, 410 endpoints at SS
   * - lvs
     - fail
     - one short: a top net (net12502) runs into the margin of
       ``u_part_ne`` and touches the partition's ``u_read_xbar/net9708``
   * - routing
     - fail
     - 34 violations, every one a top wire in a partition's channel-side
       margin, where the routed partition's obstructions reach 0.8 um
       further than the global-route LEF that the top was routed against
   * - drc, ir
     - not known
     - 186 DRC windows had finished with the run still going

The grid and macro failures of run signoff-top-1 pass here. The lvs and
routing failures have one cause: the top was routed against the partition
LEF of its global route. The top's ECO links the database to the routed
LEF, but its router must then route every net again (run top-eco-1). The
slack and electrical failures are what the top's ECO repairs (run
top-eco-1 found the same endpoints). Each is in ``signoff/pending``.

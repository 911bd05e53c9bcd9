Top routing 5: clocked against the routed partition, hold per corner before routing
===================================================================================

The top was built again from synthesis on the lost build folder (RTL of
commit 311c122, flow of commits 6ebce02 and e912df0), eight threads pinned.
Its clock tree, global route and detailed route were built against the
partition's views from the route stage of run part-route-4 (``make
part-views-route``, wires extracted), so that they could start while the
partition's ECO ran. The ECO and the final stage read the partition's final
views:

::

   make top-route TOP_PART_VIEWS=build/flow/pdaf_part/views_route
   make top-gds TOP_PART_VIEWS=build/flow/pdaf_part/views_route TOP_ECO_VIEWS=build/flow/pdaf_part/views

Changes against run top-route-4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the tree balanced to the routed partition's views, not the global
       route's
     - the partitions' registers sat 59 ps before the spine's mean (run
       top-route-4)
   * - two more sessions after the tree's hold repair, each with one
       corner's views alone (``top_cts_corner_hold.tcl``), repairing hold on
       every path, ``axil_clk``'s included; the slow one buffers bare input
       ports first
     - hold -103 ps at SS and -40.9 ps at FF on ``scan_in[3]`` into the
       ``axil_clk`` registers, and ``scan_in[2]``, ``scan_in[3]`` without a
       port buffer (run signoff-top-2)
   * - ``repair_design -slew_margin 20 -cap_margin 10`` at global route
     - data slew 0.378 ns on 109 crossbar pins (run signoff-top-2)
   * - the ECO repairs only what the extracted wires show, and keeps the
       routed wires when nothing changed and the routed partition LEF's
       obstructions cover the linked one's
     - a repair makes the ECO route every net again

Clock tree and global route
---------------------------

``flow/scripts/top_clock_report.tcl`` on the tree's database, placement
estimates, slow views alone:

::

   group                      registers     mean      min      max     skew
   spine core_clk                  7787    522.5    508.4    569.1     60.7
   spine axil_clk                    98    527.8    518.4    530.5     12.1
   Offset of each group's mean from the spine's core_clk mean
   spine axil_clk                 +5.3
   u_part_ne                      -7.2    (the other copies within 0.2 ps)

At FF alone ``axil_clk`` sits 17.5 ps before and the copies 15.3 ps after
the spine's mean. The corner sessions found hold at SS -64.8 ps (77
endpoints, 75 delay cells, then +9.2 ps) and at FF -25.3 ps (56 endpoints,
60 cells, then +7.1 ps), and buffered ``scan_en``, ``scan_in[3]`` and
``scan_in[2]``. Global routing had no overflow (23.3% of the resources; M3
32.5%, M5 25.3%); after repair on the global routes setup was -0.36 ps and
hold +8.2 ps with both corners loaded (``axil_clk``'s hold paths left to the
corner sessions).

Detailed route
--------------

::

   pass  violations  minutes
      0      17,395     14.6
      1       2,987     25.0
      2       2,612     21.3
      3          74     10.1
      4          18      5.6
    5-8     10 to 4      3.5
      9           0      5.5

88 minutes in the router (peak 19.0 GB), against 201 in run top-route-4,
which ran beside the partition's routing, ECO and sign-off.

ECO
---

The first session (slow views alone, extracted wires) read setup +10.2 ps
and hold +11.5 ps at SS, with the shift paths, and 61 data slew misses, all
on ``u_read_xbar`` pins (worst 356.7 ps on ``u_read_xbar/_21030_/Y``)::

   [INFO RSZ-0034] Found 41 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 34 nets.
   Repaired, at SS: worst setup slack 10.2 ps; 0 slew and 0 capacitance misses

No port needed a buffer. The second session (fast views alone) read hold
+2.9 ps at FF and repaired nothing. The routed partition LEF's obstructions
covered the final LEF's, but 31 cells had changed, so every wire of the
49,388 routed nets was removed and the router ran on the kept guides:
17,331, 3,025, 2,550, 109, 14, 2, 2, 0 violations in 79 minutes. The stage
then stopped::

   Error: top_eco.tcl, 135 the top has unrouted nets after the ECO

and wrote no database. In the first session's database, 24 nets had
neither guides nor wires: the nets of the 24 new buffers, since that session
has no incremental global route, and the second session's incremental
global route only took the nets that it changed itself. The ECO now removes
the wires and runs a full global route, and stops before the detailed route
if any net of two or more pins has no guides. A scratch trial of that global
route on the first session's database gave guides to every net with no
overflow (25.0% of the resources). The detailed route of the fixed ECO was
not run.

Final database without the ECO
------------------------------

So that sign-off could judge the top in this session, the route stage's
database, linked to the final partition LEF (``5_2_route_linked.odb``), was
copied to ``5_3_eco.odb`` and taken through the final stage's commands and
the GDS assembly by hand (``make --eval``, the recipes of ``top-final`` and
``top-gds``, not the stages; their stamps were not written, so the next
``make top-gds`` runs the ECO and the final stage again). The flow's final
report: setup +10.2 ps at SS. Its hold figure mixes the corners on
``axil_clk`` and is not read. Sign-off of this database: run signoff-top-3.
The picture in ``doc/images/pdaf_top_routed.png`` is this database's.

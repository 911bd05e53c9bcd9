Partition routing 4: rebuilt from a clean build folder, with slew margins
=========================================================================

The build folder was lost with the machine, so the partition was built
again from synthesis with ``make part-views`` (RTL of commit 311c122, flow
of commit 6ebce02), eight threads pinned. The one change against run
part-route-3 and part-eco-2 is a slew margin in the repairs:
``repair_design -slew_margin 20 -cap_margin 10`` at global route and
``-slew_margin 15 -cap_margin 10`` in the ECO, since data slew on
``u_min_search`` inputs had come out at up to 335.7 ps against Liberty's
320 ps after the ECO's full route (run part-eco-2).

Stages
------

Read from ``build/logs`` and the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis
     - 2.2
     - 52,065 cells, 9,813 flops, 63 clock gates, 7,172.8 um2
   * - floorplan, global placement, scan, detailed placement
     - 3.7
     - setup +103.8 ps (ideal clocks), 50% of the core
   * - clock tree and hold repair
     - 3.7
     - setup -0.8 ps, hold +5.2 ps, 53%
   * - global route and repairs
     - 4.3
     - no overflow (17.6% of the resources); 21 slew misses repaired with
       24 buffers and 6 resized cells; setup -19.9 ps, hold +6.6 ps, 54%
   * - detailed route
     - 53.5
     - 12,845, 1,197, 625, 8, 1, 1, 0 violations in seven passes (16.6,
       18.6, 8.8, 3.9 minutes for the first four); peak 21.7 GB
   * - ECO on the extracted wires
     - 50.0
     - before: setup -0.6 ps at SS, hold +2.4 ps at FF, 5 clock pins over
       64 ps at SS; see below
   * - final, GDS, picture; views one corner a session
     - 3.6
     - setup +9.9 ps at SS, hold +4.9 ps at FF by the flow's own timing

The ECO repaired: one clock repeater (``clk_slew_1_1``) halfway to two late
sinks of a ``g_lane[1].u_lane`` leaf, and the port-delay buffer of four
``wr_data_q`` registers resized from BUFx2 to BUFx4; the four strip bank
clock buffers moved ten rows down; 27 slew misses at the 15% margin (18
cells resized, 10 buffers on 9 nets); one setup endpoint (a threshold-voltage
swap); hold at FF on 165 endpoints with 115 delay cells; hold cells on 118
input paths stepped down 354 times. 268 cells were new, moved or resized, 126
of them new. Every wire was then removed and the router ran on the kept
guides: 13,060, 1,269, 575, 13, 0 violations (16.7, 15.9, 7.2, 2.8 minutes;
peak 24.2 GB), 42.8 minutes in the router.

The detailed route and the ECO's route ran with nothing else routing, which
is why they took about half the time of runs part-route-3 and part-eco-2.

``make utilization`` and ``make slvt-share`` on the final database:
(cells + macros) over the core 53.2% (61,002 cells, 9,112.5 um2, and 6,340.2
um2 of banks in 29,025.9 um2); SLVT 10.9% of cells (LVT 15,287, RVT 39,085,
SLVT 6,630).

Views for the top
-----------------

``make part-views`` wrote the final views, one corner a session. A new
target, ``make part-views-route``, wrote views from the route stage's
database with its own extraction (``views_route``), so that the top's clock
tree could start while the ECO ran. Its LEF differs from the final one only
in the obstruction rectangles' extent in y (0.211 to 171.959 um against 0.256
to 171.923 um); its timing views differ in their figures.

Sign-off of this database: runs signoff-part-3 and signoff-part-4. The
picture in ``doc/images/pdaf_part_routed.png`` is this run's, scaled to 900
pixels.

Top routing 6: linked to the routed partition from the tree on, denser M8/M9 grid, swap-only ECO
===============================================================================================

The top was built again from synthesis (RTL of commit ``311c122``, flow of
commits ``e35fd8d`` and ``d1b4036``), eight threads pinned, every stage
against the partition's final views of run part-route-4, written again with
an input slew limit on each pin (commit ``e35fd8d``):

::

   make part-views
   make top-gds

Changes against run top-route-5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the clock tree stage links the placed database to the LEF of the
       views in use before anything else
     - the 58 routing violations and 2 LVS shorts of runs signoff-top-3 and
       signoff-top-4 all lay in the strip y 0 to 1.057 um of each copy,
       which the floorplan's partition LEF left open to the top's router
   * - M8 and M9 straps of 1.8 um every 6 um per rail (were 1.6 um every 10
       um); feed points every 2 um along each M9 strap under a bump pad (2,370
       points, were 221), copied into ``signoff/pdaf_top.toml`` by
       ``flow/power_sources.py``
     - VSS drop 2.93% against 2.5% (run signoff-top-3)
   * - ``repair_design -slew_margin 40 -cap_margin 20`` at global route (was
       20 and 10)
     - extracted slew 1.10 to 1.63 times the global route's estimate on the
       61 pins that missed (run signoff-top-4)
   * - every input pin of the partition's timing views has
       ``max_transition`` 320 ps
     - a 343 ps edge into a copy's scan input made flat timing miss setup
       by 85.4 ps (run flat-timing-2), which the top alone could not see
   * - the ECO repairs each kind of miss alone and only where it is,
       threshold swaps first, and carries swaps onto the routed wires
     - see ECO below

Clock tree and global route
---------------------------

The tree and its hold sessions gave the same figures as run top-route-5:
the copies' registers 7.7 to 7.9 ps before the spine's mean at SS, hold at
SS -64.8 ps before and +9.2 ps after 80 delay cells, at FF -25.3 ps before
and +7.1 ps after 59 (stage 806 s). Global routing had no overflow (24.3% of
the resources, M3 34.0%). The slew repair with the larger margin found 442
misses and inserted 675 buffers in 383 nets and resized 64 cells; setup was
then -0.09 ps and hold +7.1 ps with both corners loaded (stage 864 s).

Detailed route
--------------

::

   pass  violations  minutes
      0      17,255     17.2
      1       3,054     27.4
      2       2,696     20.4
      3         110     12.4
      4          16      2.3
    5-7      1 to 0      1.0

81 minutes in the router (peak 19.8 GB), partly beside sign-off run
signoff-top-4.

ECO
---

On the route stage's extracted wires at SS: setup -7.4 ps on one endpoint
(the enable of a clock gate in ``u_kalman``), no slew or capacitance miss,
hold +7.0 ps with the shift paths; at FF hold +2.0 ps. Three attempts:

1. The ECO as committed in ``e912df0`` repaired slew and hold with margins
   although neither missed, adding 7 buffers and 4 delay cells besides the
   threshold swap that mended setup, and so started to route all 50,115
   nets again. It was stopped.
2. Repairing setup alone by threshold swaps stopped the first session on
   signal 11 in ``grt::GlobalRouter::addDirtyNet``; with an incremental
   global route open, the swap worked (setup +8.9 ps) but took the wires off
   the swapped buffer's two nets. Routing those two among the kept wires
   left 733 spacing violations on M1 and M2 after pass 0 and pass 1 alike,
   as in run top-eco-1, and was stopped.
3. ``flow/scripts/top_eco_swaps.tcl`` makes the same swap
   (``u_kalman/place4360`` to ``BUFx2_ASAP7_75t_SL``) on the routed database,
   which keeps every wire, since the first session changed nothing else. The
   second session found nothing to repair at FF, kept every wire and found
   no net unrouted. Stage 216 s.

The final stage's report: setup +7.7 ps at SS (its hold figure mixes the
corners on ``axil_clk`` and is not read). Final stage 281 s, GDS assembly
60 s. The picture in ``doc/images/pdaf_top_routed.png`` is this database's.

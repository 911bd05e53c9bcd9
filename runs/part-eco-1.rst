Partition ECO 1: incremental route, stopped
===========================================

``make part-eco`` on the routed database of run part-route-3 (flow of commit
c0cab71), eight threads for the repairs, six for the router. The wires were
extracted in a session of their own first.

Repairs, read from the stage's log:

- clock slew at SS over 64 ps on 5 pins: a BUFx12 repeater halfway to
  ``g_lane[1].u_lane/sums_slot[0]`` and its neighbour leaf buffer, and the
  port-delay buffer ahead of four ``wr_data_q`` registers resized from BUFx2
  to BUFx4;
- the four strip banks' clock buffers moved ten rows down, off the top
  row;
- slew: 4 buffers on 5 nets and 2 cells resized; setup: none needed at the
  flow's reading;
- hold at FF with a 10 ps margin: 112 delay cells on 249 endpoints; then
  hold cells on 101 input paths with less than 20 ps of setup stepped down
  303 times;
- 225 cells new, moved or resized, legalized with every other cell locked
  (largest move 10.9 um); the wires of their 326 nets removed.

A first start with eight router threads was killed by the kernel for lack
of memory at 20% of its first pass, beside the top's ECO and a sign-off run
(run signoff-top-1, stopped then). The second start, with the same repairs,
kept every other wire:

::

   pass  violations  minutes  of which metal spacing on M1 / M2
      0         999     33.7   165 / 287
      1         443     40.9   165 / 273
      2     441 at 70%     -   (stopped)

Neither pass reduced the spacing violations on M1 and M2, and each pass
took as long as a pass of the full route, so the run was stopped in its
third pass. The stage now removes every wire after the repairs and routes
the whole partition again on the kept guides, as the route stage did
(run part-eco-2). The stage wrote no database.

Top ECO 1: incremental route, stopped
=====================================

``make top-eco TOP_PART_VIEWS=build/flow/pdaf_part/views_grt
TOP_ECO_VIEWS=build/noeco_part/views`` on the routed database of run
top-route-4 (flow of commit c0cab71), eight threads. The tree, global and
detailed routes of that run stay up to date against the global-route views
they were built with; the ECO read the routed partition's views of sign-off
run signoff-part-1. The database was first linked to the routed
partition's LEF (obstructions from 0.256 to 171.923 um in y, against 1.057
to 171.473 um before).

Repairs, read from the stage's logs:

- at SS, slow views alone: worst setup +0.7 ps and 109 slew misses as
  routed; buffers after ``scan_en``, ``scan_in[3]`` and ``scan_in[2]``;
  slew: 9 buffers on 13 nets, 1 cell resized, 13 misses left; hold at SS
  with a 10 ps margin: 441 delay cells on 474 endpoints, worst hold -76.0 to
  +10.4 ps, after which setup read -16.2 ps (``scan_in[14]`` into
  ``u_part_sw``); 454 cells legalized with the rest locked;
- at FF, fast views alone: worst hold -24.4 ps on 235 endpoints, 186 delay
  cells, +10.0 ps after; 640 cells new, moved or resized in both sessions,
  the wires of their 615 nets removed.

The router kept every other wire:

::

   pass  violations  minutes  of which metal spacing on M1 / M2
      0       2,648     37.9   336 / 361
      1        ~800     43.9   334 / 345
      2     784 at 70%     -   (stopped)

As in the partition's run part-eco-1, the spacing violations on M1 and M2
did not fall, and the run was stopped in its third pass. It wrote no
database. The partition's stage now routes every net again on the kept
guides (run part-eco-2); at the top that took 201 minutes in the route
stage (run top-route-4), more than this session had left, so the top's ECO
is not done.

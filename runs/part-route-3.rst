Partition routing 3: a fixed outline and a thinner pin zone
===========================================================

The partition was built again from synthesis at the frozen RTL with the
flow of commits 52a72a7 and ec61cb3, and taken to a routed database, GDS and
views. Each change below came from a report of the runs before it.

What the older routed partition showed
--------------------------------------

The database of run part-route-2, whose detailed routing had finished its
two time-boxed iterations with 8,204 violations, was filled and streamed to
GDS outside the flow (no ECO), and sign-off was run on it with
``--only layout,decks,timing`` and ``-D part_build`` pointing at that copy.
It is a trial of the checks, not a sign-off of this design. It found:

* 78% of the router's markers lay within 20 um of the east edge in its south
  half, where the 812 pins are. There the port registers, two ``HB4xp67``
  hold cells on most inputs and the clock buffers stood at 80 to 87%
  density, against 55% over the core.
* ``OA211x2``, ``AO221x1`` and ``AO32x1`` stood beside 5 to 11 times the
  average count of markers per um of cell width.
* Filler placement stopped with DPL-0050, since the fillers named were LVT
  only.
* The banks' clock pins (25 fF each) slowed their leaves to 79.5 ps at TT
  against the 60 ps limit (``clocks``), and 29 of 802 port registers were
  over 50 ps from the mean arrival (+60.5 ps at worst).
* ``lvs`` found 349 shorts and ``drc`` the router's leftovers, as expected
  from an unfinished route. Placement, grid, macros, parasitics, power, IR,
  exceptions, constraints and the SDC passed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - outline fixed at 172.632 um (``PART_OUTLINE``)
     - 54% of the core once the clock tree and hold repair are in
   * - ``OA211x2``, ``AO221x1``, ``AO32x1`` barred
     - pin access (markers per um of width)
   * - placement density 0.62 to 0.56, and a 12 um zone in front of the pins
       capped at 60% of it during global placement
     - the pin zone's density
   * - global-route adjustment on M2 and M3 from 22% to 35% and 30%
     - the first iteration's markers were mostly on M2 and M3
   * - a ``BUFx4`` beside each bank's clock pin
     - clock slew at TT
   * - fillers of every threshold voltage
     - DPL-0050

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-2
     - part-route-3
   * - cells at synthesis
     - 51,143
     - 52,065
   * - outline
     - 161.880 um
     - 172.632 um
   * - utilization, placed / after global route
     - 55.2% / 60.0%
     - 50% / 53.2%
   * - density within 10 um of the pins, after global route
     - 80 to 87%
     - 53 to 58%
   * - hold cells
     - 7,244
     - 6,571
   * - setup after global route
     - -37.2 ps
     - -18.6 ps
   * - hold after global route
     - +0.3 ps
     - +9.1 ps
   * - markers after the first detailed iteration
     - 24,560 in 57.5 min
     - 13,075 in 25.1 min
   * - detailed route
     - stopped in the third iteration
     - 0 violations after six iterations, 93 min on eight threads

The router's iterations, on eight threads while the top routed beside it:

::

   [INFO DRT-0199]   Number of violations = 13075.   (0th, 25.1 min)
   [INFO DRT-0199]   Number of violations = 1311.    (1st, 39.2 min)
   [INFO DRT-0199]   Number of violations = 701.     (2nd, 17.9 min)
   [INFO DRT-0199]   Number of violations = 10.      (3rd, 9.4 min)
   [INFO DRT-0199]   Number of violations = 1.       (4th)
   [INFO DRT-0199]   Number of violations = 0.       (5th)

On the routed database the flow's own timing, with wires extracted in the
same session, was +0.3 ps setup at SS and +1.9 ps hold at FF.

The ECO stage
-------------

The first start of the ECO stage extracted the wires in the session that
then repaired and routed the database. Extraction rewrites the routed wires
in memory (2,423,989 wire entries fell to 444,439 in a test on this
database), so the router started from 551,817 violations, and the stage was
stopped. Extraction now runs in a session of its own
(``flow/scripts/extract.tcl``), and the ECO reads its SPEF. On the second
start the ECO repaired 4 slew misses with 3 buffers, put 110 hold buffers on
247 endpoints under the 10 ps margin, stepped hold cells down 27 times on 9
failing setup paths, and removed the wires of 641 nets. Its router's first
iteration then left 2,412 violations.

Scan flush of the routed partition
----------------------------------

``make scan-flush-part`` on the routed database that sign-off judged
(``SCAN_FLUSH_PART_ODB`` set to that copy):

::

   chain  0 PASS  scan_in[0] -> scan_out[0]  length 2453  inverting  observed 2453 inverted
   chain  1 PASS  scan_in[1] -> scan_out[1]  length 2453  inverting  observed 2453 inverted
   chain  2 PASS  scan_in[2] -> scan_out[2]  length 2453  inverting  observed 2453 inverted
   chain  3 PASS  scan_in[3] -> scan_out[3]  length 2454  non-inverting  observed 2454
   SCAN FLUSH PASS pdaf_part: 4 chains, longest 2454, 5164 cycles, 95 s

The broken copy failed on chains 1 to 3, as the target requires.

Not run or not judged
---------------------

The ECO stage's result, and the partition's final stage and views from it:
the sign-off run and the top took the route stage's database and the global
route's views instead.

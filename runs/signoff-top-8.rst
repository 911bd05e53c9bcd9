Sign-off 8 of the top: SIGNOFF PASS at the current RTL
======================================================

The top of run make-signoff-3 (RTL of commit ``89e64ba``) after its final
and GDS stages were run again by hand at commit ``496d527`` with the
threshold-twin swaps, judged with the constraints of commit ``3031c90``
and the partition's final views, in the clone of run make-signoff-3:

::

   signoff run signoff/pdaf_top.toml -j 15 --record -D part_views=build/flow/pdaf_part/views

::

   SIGNOFF PASS pdaf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote its figures to ``runs/signoff.csv`` (committed with this
record), since the RTL change, the swaps and the new exceptions moved them
past run signoff-top-6's: 8 exceptions covering 49 endpoints (5 and 8
before), 3 multicycles, setup +3.8 ps. The run took 42 minutes, most of it
in DRC.

Figures:

- setup +3.8 ps at SS, +119.0 ps at TT, +178.6 ps at FF in func (+4,497 ps
  at SS in shift), over 35,460 timed endpoints;
- hold +4.0 ps at SS, +6.0 ps at TT, +4.6 ps at FF, in both modes;
- clock slew 54.8 ps at TT (limit 60); port registers within 31.7 ps of the
  mean arrival at SS, 30.3 ps at TT, 28.7 ps at FF (limit 50 ps); clock
  skew 82.1 ps;
- data slew 0.3191 ns at SS on ``u_read_xbar/data_in_q[0][111]`` (limit
  0.32 ns), capacitance 13.5 fF of 23.0;
- routing 0 violations; DRC 0 on 296 of the die's 1,476 windows, and the
  GDS equal to the database; LVS by tracing metal to the pins (ASAP7 has no
  LVS deck);
- IR drop 1.712% on VSS and 1.664% on VDD (limit 2.5%); 202.95 mW on the
  workload;
- gate simulation 16 of 16; mutants 93.3% (28 of 30) and 95.0% of the
  control set, survivors 6, 33 and 104 as before; coverage 97.0% of lines
  and 96.1% of branches; crossings 4 of 4.

What this run does not show: DRC outside the drawn windows; the database
is not what ``make top-gds`` gives at commit ``3031c90`` or later, which
rebuilds the top from its floorplan because the constraints changed after
the build (run make-signoff-3).

Make signoff 12: the partition with two ECO passes
==================================================

``make signoff RECORD=1`` at commit ``361bfd8``, in the clone of run
make-signoff-11, from 17:59 on 2026-12-25. The partition's stages up to the
route were up to date by their content; the ECO stage ran again, since its
script now takes its source and target as settings, then the new second
pass, the final stage and the views.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build (``make part-views``)
     - pass: ECO 1,774 s, second ECO pass 1,451 s, final stage 90 s,
       views 98 s
     - 3,420 s
   * - part-signoff (``-j 6 --record``, run signoff-part-15)
     - SIGNOFF PASS: 26 passed, none failed
     - 1,320 s
   * - top-build
     - stopped by hand at its start: the partition's views changed, so the
       top reruns from its tree stage (about 2.5 hours, then 40 minutes of
       sign-off), which did not fit the session; every step after it was
       not run
     - \-

The first pass gave a database byte for byte equal to run
make-signoff-11's ``5_3_eco.odb``, and the second pass's database and the
four partition views are byte for byte those of trial part-eco-3, whose
sign-off figures are in runs/part-eco-3.rst. Second pass: setup +11.0 ps
and hold -14.9 ps before it, 32 hold buffers, hold cells stepped down 42
times, 35 new cells, every net routed again with 0 violations; final stage
setup +17.48 ps and hold +6.01 ps.

Sign-off (run signoff-part-15): setup +17.48 ps at SS, hold +6.19 ps at FF
(``ln_rsp_data[136]``) and +22.8 ps at SS, shift setup +830.5 ps
(``scan_en`` to an SE pin); port registers within 35.4 ps of the mean at SS
against 50 ps; clock slew 48.2 ps at TT; IR drop VDD 0.257% and VSS 0.235%;
43.361 mW; DRC on 65 of 324 windows clean, LVS (metal traced to the pins)
clean; gate simulation of all eleven bench runs on the synthesized and the
final netlists from four power-up states; mutants 30 of 30 and 20 of 20;
coverage 99.1% of lines and 99.0% of branches. Its figures were recorded in
runs/signoff.csv. The top's recorded figures are still those of run
make-signoff-11, whose top was built against the one-pass partition.

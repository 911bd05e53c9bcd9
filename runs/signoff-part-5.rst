Sign-off 5 of the partition: SIGNOFF PASS at the current RTL
============================================================

The partition's sign-off step of run make-signoff-3, in the clone of runs
make-signoff-1 and -2 at commit ``89e64ba``, on the partition database of
run make-signoff-1 (byte for byte that of run part-route-4; its inputs are
unchanged since). The partition's own RTL is unchanged since the freeze;
its bench, gate simulation, mutants and coverage run the top-level bench
with the spine's RTL of commit ``89e64ba`` around the four copies.

::

   signoff run signoff/pdaf_part.toml -j 6

::

   SIGNOFF PASS pdaf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` passed: every figure lies within 2% of ``runs/signoff.csv`` and
equals run signoff-part-4's (setup +9.864 ps at SS, hold +4.916 ps at FF,
46.9 mW, 41,493 timed endpoints). ``gatesim`` passed all 16 items (the
synthesized and final netlists, each test from power-up states of all ones
and seeds 1 to 3), where run make-signoff-2 on the RTL of commit ``99d94cd``
had failed it from seed 2. The run took 1,255 s on six cores beside the
top's build.

The equivalence check notes that 8 of 30,731 compare points rest on 20,000
random cycles rather than a proof (``g_lane[0].u_lane.slot_pad_q[4]`` to
``[6]`` and five more); DRC ran on 65 of the die's 324 windows; the SRAMs'
paths are timed with typical views only. These are sign-off's own notes,
as in earlier runs.

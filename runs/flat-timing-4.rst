Flat timing 4: the top of run make-signoff-3 before its swaps
=============================================================

``make flat-timing`` on the netlists and parasitics of runs signoff-part-5
and signoff-top-7, by hand after run signoff-top-7 (run make-signoff-3).
The functional sessions read the constraints of commit ``0971029`` (a setup
false path on ``scan_in``); the clone moved to the multicycle while the
shift sessions ran, which time no ``scan_in`` path in a different way.

::

   FAIL setup func SS: worst slack -32.8 ps, 3 endpoints miss, TNS -46.7 ps
   PASS hold func FF: worst slack 4.6 ps, 0 endpoints miss, TNS 0.0 ps
   PASS setup shift SS: worst slack 4470.4 ps, 0 endpoints miss, TNS 0.0 ps
   PASS hold shift FF: worst slack 4.6 ps, 0 endpoints miss, TNS 0.0 ps
   Worst setup overall: -32.8 ps in func, lens_ready -> u_kalman/_15857_/ENA
   Worst hold overall: 4.6 ps in func, u_kalman/partial_q[35]$_DFF_P_/QN -> u_kalman/partial_q[31]$_DFF_P_/SI

The setup miss is sign-off's own (-45.3 ps in run signoff-top-7, the
difference being the partition's views there against its netlist here). The
hold miss of run flat-timing-3 (-5.7 ps on 52 paths out of the copies) is
gone: with the top's hold repairs derating the views' early delays to 0.90
(commit ``e024efd``), the worst flat hold is +4.6 ps, inside the spine.

The farthest-bank path, ``u_part_se`` bank 0 (325.7 um from the die
centre) through the crossbar to the lanes of ``u_part_nw``: setup +254.3 ps
at its worst stage (the crossbar request queue), hold +14.9 ps (the
``ln_req`` output port register) and +16.5 ps (the lane input register).

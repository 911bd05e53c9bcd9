Partition ECO 3: a second ECO pass on the first pass's wires
============================================================

Run make-signoff-11's partition failed hold at one scan hop, -14.86 ps at FF
(run signoff-part-14): ``wr_data_q[77]/QN`` to ``ln_rsp_data_q[59]/SI``,
whose capture register is a port register clocked 41 ps after the launch.
The ECO had buffered the hop's net for slew and judged its hold on the net's
extracted wire from before the buffer (+21.3 ps, a 24.4 fF load and a
132 ps edge); after its full route the net was 2.1 fF with a 21 ps edge.
The cause and the scratch sessions behind it are in runs/make-signoff-11.rst.

The change (commit ``361bfd8``): stage ``part-eco2`` extracts the ECO's
database and runs the ECO script again on it (``ECO_SOURCE=5_3_eco``,
``ECO_TARGET=5_4_eco``). The second pass keeps the database when nothing
fails, and leaves the strip banks' clock buffers where the first pass put
them. The final stage reads ``5_4_eco.odb``.

The trial ran the second pass in a scratch folder on run make-signoff-11's
``5_3_eco.odb``, at fourteen threads, with the same settings as the flow,
then the final stage, the GDS, the views and a sign-off of the partition
(``signoff run signoff/pdaf_part.toml -j 6``). The first attempt, at 16:51,
was stopped by the memory guard when the top's sign-off and its route
together left under 4 GB; the second ran from 17:11 to 18:16.

- Before the pass: setup +11.0 ps at SS, hold -14.9 ps at FF. Repairs: 3
  slew buffers on 2 nets, 32 hold buffers for 36 endpoints under the 10 ps
  margin, hold cells stepped down 42 times on 14 setup paths; 35 new cells,
  every net routed again, 0 violations.
- Final stage: setup +17.48 ps, hold +6.01 ps.
- Sign-off: every check passes but two. ``slack`` fails only on the six
  pending hold rows, which no longer fail (they leave ``signoff/pending``
  in the same commit), and ``record`` on two figures recorded by run
  make-signoff-10 (timed endpoints 41,497 and 3 exceptions, against 51,375
  and 2 with scan_en timed in shift), which run make-signoff-11 wrote
  again. Setup +17.48 ps at SS, hold +6.19 ps at FF
  (``ln_rsp_data[136]``), +22.8 ps at SS, port registers within 35.4 ps of
  the mean at SS, clock slew 48.2 ps at TT, IR drop VDD 0.257% and VSS
  0.235%, 43.361 mW, DRC on 65 of 324 windows clean, LVS clean, gate
  simulation 22 of 22, mutants and coverage pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-11 (one pass)
     - part-eco-3 (two passes)
   * - Setup at SS
     - +15.73 ps
     - +17.48 ps
   * - Hold at FF
     - -14.86 ps
     - +6.19 ps
   * - Port registers from the mean at SS
     - 36.8 ps
     - 35.4 ps
   * - VDD drop
     - 0.256%
     - 0.257%

The partition's timing views differ in their figures from run
make-signoff-11's (the LEF is the same), so the top built against the
one-pass partition is not the top that ``make signoff`` builds at commit
``361bfd8``. Run make-signoff-12 built the same partition byte for byte from
the flow and signed it off (SIGNOFF PASS, run signoff-part-15); its top was
not rebuilt.

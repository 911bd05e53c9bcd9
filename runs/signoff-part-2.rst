Sign-off 2 of the partition (verdict lost)
==========================================

A full sign-off run of ``pdaf_part`` on the ECO'd, routed database of run
part-eco-2 (RTL of commit 311c122, flow of commit 818c8c8), filled and
streamed by the final stage:

::

   signoff run signoff/pdaf_part.toml -j 6 --record

The run finished: its ``--record`` wrote the partition's rows of
``runs/signoff.csv``. The machine it ran on was then replaced, and its
console log and report folder went with the build folder before they were
read, so this record holds only the recorded figures. Which checks passed
is not known from this run.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - signoff-part-1
     - signoff-part-2
   * - setup slack
     - -6.65 ps
     - +2.395 ps
   * - hold slack
     - +1.949 ps
     - +7.801 ps
   * - cell area
     - 9,089.07 um2
     - 9,097.32 um2
   * - power on the workload
     - 46.869 mW
     - 46.878 mW
   * - wire length
     - 332,997 um
     - 333,133 um

The figures agree with the final stage's own timing of run part-eco-2
(setup +2.5 ps at SS, hold +7.8 ps at FF). That stage also read data slew
over 320 ps on ``u_min_search`` inputs (up to 335.7 ps), so ``electrical``
is expected to fail again; clock slew and IR drop after the ECO's clock
repairs are not known. ``signoff/pending`` keeps the rows of run
signoff-part-1 for those checks, and drops the slack row on the recorded
figures.

Not known: the verdict, and every check's result. The next sign-off run of
the partition, on the rebuilt database, replaces this record.

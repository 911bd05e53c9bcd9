Runs
====

One row per run of the flow or of sign-off that decided something. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the specification's uncertainty
and 5% derates. Placement runs use ideal clocks and estimated wires, so hold
there is before any hold repair. A dash means the stage does not give the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - part-synth-1
     - 298de4f
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 49,796 cells, 6,784 um2
   * - part-place-1
     - 298de4f
     - partition
     - detailed placement
     - -58.9
     - -31,619
     - -10.6
     - \-
     - \-
     - 161.19 um square
   * - part-place-2
     - 2daeccf
     - partition
     - detailed placement
     - +61.6
     - 0
     - -10.7
     - \-
     - \-
     - 161.688 um square
   * - top-synth-1
     - 2daeccf
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,389 cells, spine only
   * - top-place-1
     - 2daeccf
     - top
     - detailed placement
     - -16.8
     - -536
     - -10.6
     - \-
     - \-
     - 383.370 x 329.496 um
   * - mutants-1
     - c05d045
     - top
     - sign-off mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 of 30, 19 of 20 caught
   * - mutants-2
     - 3338b07
     - both
     - sign-off mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 28 of 30 and 19 of 20, partition 30 of 30 and 19 of 20

Records of the runs that changed the design are in this folder.

Repeat 1: the partition's tree stage on one input, four times
==============================================================

Why: in run make-signoff-6 the partition's databases up to ``3_place.odb``
equalled those of run make-signoff-5 byte for byte, and ``4_cts.odb`` did
not. The tree stage's log matched run make-signoff-5's line for line up to
the mirror optimization after the last legalization, which flipped 23,354
cells there against 23,356 in run make-signoff-5; from there on the two runs
differ (global route's worst setup -19.85 ps against -19.87 ps, worst hold
+9.78 ps against +6.57 ps).

What was run: ``flow/scripts/part_cts.tcl`` of commit ``0ad829b`` in a
scratch clone, at eight threads as in the flow (``NUM_CORES=8``), four times
on run make-signoff-5's ``3_place.odb`` (md5 ``77d122e3...``, the same file
that run make-signoff-6 built), beside that run's partition route. Runs 3
and 4 were started under ``setarch -R``, which turns address-space layout
randomization off for the process, to see whether addresses decide it.

.. list-table::
   :header-rows: 1

   * - Run
     - ASLR
     - Mirrored cells
     - HPWL after mirroring
     - ``4_cts.odb`` md5
   * - 1
     - on
     - 23,355
     - 287,508.9 um
     - ``ccbb49f3...``
   * - 2
     - on
     - 23,355
     - 287,509.4 um
     - ``0accd909...``
   * - 3
     - off
     - 23,356
     - 287,509.2 um
     - ``5db21671...`` (equal to run make-signoff-5's)
   * - 4
     - off
     - 23,355
     - 287,509.4 um
     - ``0accd909...`` (equal to run 2's)

In every run the log, timing and buffer counts included, is the same line
for line up to ``DPL-0021`` (HPWL before mirroring 294,116.7 um); only the
mirror optimization's count and HPWL differ. Six runs on one input (these
four, run make-signoff-5 and run make-signoff-6, md5 ``61db8211...``) gave
four distinct databases. Turning ASLR off did not
make it repeat, so the cause is not the address layout alone; thread timing
inside ``optimize_mirroring`` or the order of equal candidates is the likely
cause, and was not traced further.

What it means:

- The flow is not repeatable bit for bit from the partition's tree stage
  on: earlier runs that rebuilt the partition byte for byte (runs
  make-signoff-1 and make-signoff-5) drew the same outcome of this step by
  chance. The same call follows detailed placement in the top's tree
  stages (``top_cts.tcl``, ``top_cts_hold.tcl``,
  ``top_cts_corner_hold.tcl``) and in ``detail_place.tcl``, where the
  partition's ``3_place.odb`` did repeat in this run.
- Sign-off judges each database on its own figures, so a run still
  passes or fails on what it built; what does not hold is that a rebuilt
  database equals the last one.
- Not done: taking ``optimize_mirroring`` out or replacing it by a
  repeatable step changes every later result, and needs a whole ``make
  signoff`` to show; it is listed as open in the README.

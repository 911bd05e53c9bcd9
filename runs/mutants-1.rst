Mutants 1: checks the bench did not make
========================================

The first mutant run on the top level (commit c05d045) caught 24 of 30
drawn mutants, against the 26 that 85% needs, and the control draw left
survivors too:

::

   FAIL  mutants      1 of 2 items passed, 651 s
         fail all: 80 % (at least 85), 24 of 30 caught (6 others proved equivalent)
         note: survivor 10 (all): rtl/part_ctl.sv:77: u_part_sw.u_part_ctl.res_point_q[0] stuck at 0
         note: survivor 19 (all): rtl/min_search.sv:83: u_part_nw.u_min_search.res_void_q stuck at 0
         note: survivor 108 (control): rtl/part_ctl.sv:91: u_part_nw.u_part_ctl.found_void stuck at 0

Each survivor was answered with a check at the ports, never by a change to
the RTL or the draw. The default zone holds both lanes' columns of every
partition, so a lost lane bit in a result's point did not move the zone sum;
the ``lens_hold`` run now uses a zone that tells lane 0 and lane 1 columns
apart. Void windows of a closed row must not reach the history, which the
``abandon`` run now reads back. A core reset in mid-window followed by
history read-back catches a lane carry that a reset fails to clear, an
inverted frame sets the high sample bits that the scene never sets, and
history reads timed against each window's update catch a lost update.

===================== ======================== ==============================
Level                 before                   after (commit 3338b07)
===================== ======================== ==============================
top, all              24 of 30                 28 of 30
top, control          19 of 20                 19 of 20
partition, all        28 of 30                 30 of 30
partition, control    19 of 20                 19 of 20
===================== ======================== ==============================

Three survivors change no output that the bench can see. Two are void flags
of the two lanes of one partition, which take their labels at the same step
and finish in the same cycle, so a flag read at the wrong moment is the
other lane's identical flag. The third is the reset value of the writer's
row frame number, which is loaded on the same edge that first uses it. The
catch of the lane carry depends on one of 16 resets landing inside a
window, so a change of lane timing by more than about eight cycles could let
that mutant survive while the test still passes.

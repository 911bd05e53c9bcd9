Mutants 4: a partition bench for the history handshake
======================================================

Sign-off run signoff-part-4 passed its mutant check with one survivor in the
control set: ``u_history.answered_tag_q`` inverted (``rtl/history.sv``, line
98). With the register inverted, the history unit answers a held request a
second time. The top bench cannot see that answer, because it reaches the
spine three cycles later, when the spine has dropped its request, and the
next request carries the other tag, so ``hist_answered`` ignores it. The
mutant shows only on the partition's ``hist_ack`` port. The top bench may
not reach inside ``dut`` (sign-off's design check), so the answer is a bench
of the partition alone.

``tb/pdaf_part_history_tb.sv`` drives the partition's ports and watches the
history handshake: each held request gets exactly one answer with its tag,
none comes with no request held or in reset, and each comes within 32
cycles. It runs 48 requests with alternating tags held 0 to 7 cycles past
their answers, four that repeat the previous tag, and a reset at each of the
first eight cycles of a held request. It is listed under ``[[extra_bench]]``
in ``signoff/pdaf_part.toml``, so it counts for the mutant and coverage
checks, not at a release.

Seen to fail, in Verilator outside the sign-off run (partition RTL, banks'
models and the bench, built as ``tb/unit/run_part.sh`` builds):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as frozen
     - BENCH PASS, 75 requests, 71 answers, 0 extra (also with random
       initial values, three seeds)
   * - the compare against ``~answered_tag_q``
     - fails at cycle 25 (answer tag 1 for request tag 0); 109 extra answers
       with the error limit raised
   * - ``req_pending`` stuck at 0
     - fails: request not answered within 32 cycles

Then, on commit d75bdcb with the bench added:

::

   signoff run signoff/pdaf_part.toml --only design,bench,mutants,coverage --out build/so-part-mut -j 4

   PASS  mutants      2 of 2 items passed, 233 s
   98,control,caught,pdaf_part_history_tb.test=history_handshake,rtl/history.sv:98: u_history.answered_tag_q inverted

Every drawn mutant of both sets is now caught (30 of 30, 20 of 20). By the
top bench alone, which is what binds at a release, the control set stays at
95%. Lines and branches stay at 99.1% and 99.0%.

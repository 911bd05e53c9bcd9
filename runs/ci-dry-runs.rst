CI dry runs
===========

Each dry run ran ``.ci/run`` in a clean clone of one commit, with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on this
project's build machine. The newest comes first.

A dry run of commit ``c157ac6`` passed all 27 steps in 25 minutes on
2026-12-26, on a replaced machine with an empty build cache; it adds the
reads of ``LENS_LAST`` and ``ZONE_LAST`` after a core reset and the step
``reset-pulse-bad-kept``. The top's mutant check kept the same three
survivors (5, 34 and 104).

A dry run of commit ``b72f936`` passed all 26 steps in 26 minutes on
2026-12-26; it holds the top's final stage of run make-signoff-15.

A dry run of commit ``1842c9f``, started on 2026-12-25, passed all 26
steps in 26 minutes.

A dry run of commit ``bdb3e92`` passed all 26 steps in 27 minutes on
2026-12-25, the power-up test's eleven tests and the register probe's bad
case for survivor 34 among them.

A dry run of CI (``.ci/run`` in a clean clone of branch commit
``cf3dae1``, empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set)
passed all 25 steps in 29 minutes on 2026-12-25; main's later commits differ
from it only in README.md, doc/images, runs/ and signoff/pending, and at
commit ``c9d6d41`` the steps that read signoff/ (lock, part-bench, top-bench,
part-early and top-early) were run again in that clone and passed; the
whole of CI was not run again. Before it, a dry run of
commit ``5c04df9`` passed all 25 steps in 27 minutes, and a dry run of CI (``.ci/run`` in a clean clone of commit ``2076c15``,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 28 minutes on 2026-12-25; the commit after it changes this note
only. Before it, a dry run of commit ``2ec4288``,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 32 minutes on 2026-12-25, at low priority beside run
make-signoff-10; the commits after it change records, docs and
``signoff/pending`` (two rows for the top's data slew at FF, which CI's
checks do not read). Before it, a dry run of commit ``5c4fb80``,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 25
steps in 30 minutes on 2026-12-25, on the gated history banks; the commits
after it up to the merge into main change records and docs only. Before it,
a dry run of commit ``9457022``,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all
25 steps in 32 minutes on 2026-12-24; the commit after it changes this note
only. A dry run of commit ``bb6109b`` passed all 25 steps too. Before it, a dry run of commit ``73875cc`` (clean clone,
empty HOME, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all
25 steps on 2026-12-24, the top's synthesis with the array mapping and its
early sign-off among them. The commits after it change records and docs
only. Before it, a dry run of commit ``6473f73`` passed all 25 steps in about
25 minutes; that commit puts pytest and numpy into a virtual environment in
build/ where the system's python3 refuses pip (PEP 668). Earlier: a dry run of commit ``9ce6800``
on the replaced machine, empty HOME, only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, passed all 25 steps in about 30 minutes, the power-up state
test and its three bad cases among them. The commits after it change the
top's final-stage script, which CI does not run, and the docs.

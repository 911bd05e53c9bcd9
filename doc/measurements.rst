Lappet-PDAF measurements
========================

The sign-off command judges each level on its own. A few targets of the
specification span both levels or are no figure of the command, so the
project measures them with its own scripts in ``flow/measure/``. Each one is a
make target that prints a ``PASS`` or ``FAIL`` line for every item, ends with a
count of failures, and exits non-zero on a miss. A script that cannot run (a
missing file, a session that stops, a report line it cannot read) fails too.
Every target keeps its output in ``build/checks/NAME.log``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``make flat-timing``
     - both levels' netlists and parasitics from the full sign-off runs
     - setup at SS and hold at FF have no negative slack in ``func`` and
       ``shift``, every stage of the farthest-bank path is timed, and every
       loaded net has parasitics
   * - ``make utilization``
     - the routed databases, or the placed ones until those exist
     - (cells + macros) over the partition core is within 3 points of 54%,
       the north-south channel is 10 um at most, and the notch is as planned
   * - ``make slvt-share``
     - the same databases
     - SLVT cells are at most 35% of the cells at each level
   * - ``make ir-split``
     - ``report.json`` of the full sign-off run at each level
     - each rail drops at most 0.5% in the partition and 2.5% at the top, and
       at most 3% in sum
   * - ``make bank-power``
     - ``power/instances.tsv`` of the partition's full sign-off run and
       ``power.macro_mw`` in ``signoff/pdaf_part.toml``
     - each of the four strip banks counts 4 mW and each of the two history
       banks 1 mW within 1%: the macro's internal and leakage power on the
       workload plus ``power.macro_mw``
   * - ``make scan-in-proof``
     - both levels' routed netlists (``6_final.v``), the kit's Liberty files
       and the top's functional constraints
     - each top scan input reaches, through buffers, inverters, hold cells
       and partition pins only, the SI pins of scan flops and nothing else;
       each such flop's SE pin follows ``scan_en`` through buffers and an
       even number of inverters; and the functional constraints hold
       ``scan_en`` at 0 and carry the setup multicycle from ``scan_in``
       with its hold companion

``make measure`` runs the first five, and ``make scan-in-proof`` is a step
of ``make signoff``. Run the sign-off command at both levels first, because
flat timing and the IR split read its output.

Flat timing
-----------

Flat timing links the top's netlist over the partition's netlist in sta and
reads the spine's parasitics and then each copy's with ``read_spef -path``.
It runs four sessions, one a mode and corner: setup in ``func`` and
``shift`` at SS, and hold in both modes at FF. The cells take the platform's
SS or FF lists (LVT, RVT and SLVT) and the SRAMs their typical views. The
constraints are the top's own (``flow/constraints/pdaf_top_func.sdc`` and
``pdaf_top_shift.sdc``) with ``::clock_tree_built`` set, so the port delays
count from the mean clock arrival of the flat design. ``::pdaf_views`` is
left unset, so the top ports keep their driving cell. The session adds the
10% derate on the SRAMs that the partition's constraints give them.

By default the script reads the sign-off output folders::

   build/signoff/pdaf_top/layout/final.v      build/signoff/pdaf_part/layout/final.v
   build/signoff/pdaf_top/parasitics/SS.spef  build/signoff/pdaf_part/parasitics/SS.spef
   build/signoff/pdaf_top/parasitics/FF.spef  build/signoff/pdaf_part/parasitics/FF.spef

Other inputs are given as make variables, where ``{corner}`` stands for SS or
FF. For example, for the partition's own final stage::

   make flat-timing FLAT_PART_NETLIST=build/flow/pdaf_part/6_final.v \
     FLAT_PART_SPEF=build/flow/pdaf_part/6_final.spef \
     FLAT_PART_ODB=build/flow/pdaf_part/6_final.odb

``FLAT_JOBS`` (default 2) sets how many sessions run at a time. On the
placed netlists (245,000 cells) a session took about 2 GB and two to four
minutes. Routed netlists with extracted parasitics take longer.

The farthest-bank path is chosen from the databases. Of the strip banks in
the two south copies, the one farthest from the die centre is taken, and its
read goes to both lanes of the north copy farthest from that bank. The
mirrored copies tie, and the first by name is taken. The script reports the
path stage by stage, in the cycles of the read pipeline (doc/plan.rst,
Latency), with the slack of each stage in each of the four sessions. The
registers of each stage are found from the paths across the partition pins
of the bank's read port and the lane, so the report follows the netlist and
not the register names. Only the functional inputs (``D`` and a clock gate's
``ENA``) count as stage ends.

.. list-table:: Stages of the farthest-bank path
   :header-rows: 1

   * - Stage
     - From
     - To
   * - 1
     - lane request register
     - ``ln_req`` output port register
   * - 2, 3
     - ``ln_req`` port register
     - crossbar request queue, then grant and route register
   * - 4, 5
     - grant and route register
     - ``rp_`` input port register, then bank address register
   * - 6, 7
     - bank address register
     - SRAM pins, then bank read register
   * - 8, 9
     - bank read register
     - read-port output register, then crossbar data input register
   * - 10, 11, 12
     - crossbar data input register
     - crossbar output register, ``ln_rsp`` input port register, lane input
       register

The summary in ``build/checks/flat_timing.log`` gives the worst setup and
hold paths in each mode and overall, their total negative slack and the count
of failing endpoints. ``build/checks/flat_timing/MODE_CORNER.rpt`` holds the
full reports of the worst path and of every stage.

Development run
^^^^^^^^^^^^^^^

Before the routed results exist, you can run flat timing on the placed
netlists with ideal wires and clocks::

   make flat-netlists-placed
   make flat-timing FLAT_TOP_NETLIST=build/checks/pdaf_top_place.v \
     FLAT_PART_NETLIST=build/checks/pdaf_part_place.v \
     FLAT_TOP_ODB=build/flow/pdaf_top/3_place.odb FLAT_PART_ODB=build/flow/pdaf_part/3_place.odb \
     FLAT_OPTIONS="--no-parasitics --ideal-clocks"

The run reports every path, but prints that the parasitics are missing and
always fails.

Utilization, channel and SLVT share
-----------------------------------

``make utilization`` counts the cells as the floorplan does: every cell with
a signal pin, so taps and fill are left out, plus the SRAMs, over the core.
It prints the partition's outline and core, the die, the spine, the notch
(width, depth, place and blocked layers), and the channel between the north
and south copies on each side, with its own ``PASS`` or ``FAIL`` line.
``make slvt-share`` counts the same cells by threshold voltage. The top
counts the spine's cells alone, because the copies are blocks there.

Both targets read ``build/flow/pdaf_part/6_final.odb`` and
``build/flow/pdaf_top/6_final.odb`` when they exist, and else the placed
databases. Set ``MEASURE_PART_ODB`` and ``MEASURE_TOP_ODB`` to read others.
The facts read from the databases are kept in ``build/checks/layout_facts/``,
and either script also takes such a JSON file in place of a database.

IR split
--------

``make ir-split`` reads the items ``drop/VDD`` and ``drop/VSS`` of the check
``ir`` in each level's ``report.json``. The limits of each level are read
from ``signoff/pdaf_part.limits.toml`` and ``signoff/pdaf_top.limits.toml``,
and their sum is the limit of the two drops together. A rail that is missing
at either level, or whose item gives no figure, fails. Set
``IR_PART_REPORT`` and ``IR_TOP_REPORT`` to read other runs.

Bank power
----------

``make bank-power`` reads the lines of the two SRAM macros in the
partition's ``power/instances.tsv`` (internal, switching and leakage power of
each instance, from the Liberty on the workload) and adds each macro's
``power.macro_mw``, which sign-off adds to each instance of it in its power
and IR runs. The switching power of the nets that a macro drives is printed
apart and not counted as the bank's. It fails on a missing report or
setting, an unreadable line, a count of instances other than four strip and
two history banks, or a bank more than 1% from its figure. Set
``BANK_POWER_INSTANCES`` to read another run.

Bad inputs
----------

Each script is shown to fail on a bad input in ``tests/cases/``. Every target
below passes only when its script fails and prints the expected ``FAIL``
lines. ``make check-measure-bad`` runs them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
   * - ``check-flat-timing-bad``
     - session results with a setup miss, a stage without a path and a
       session that did not finish (``flat_timing_bad/``), and input files
       that do not exist
   * - ``check-utilization-bad``
     - a partition at 62% and a 12 um channel (``layout_bad/``)
   * - ``check-slvt-share-bad``
     - a spine with 40% SLVT cells (``layout_bad/``)
   * - ``check-ir-split-bad``
     - a top whose VDD drops 2.71% and whose VSS has no figure
       (``ir_split_bad/``)
   * - ``check-bank-power-bad``
     - the SRAM lines of run signoff-part-10, before the history banks had
       clock gates, so that each history bank counts 3.680 mW
       (``bank_power_bad/``)
   * - ``check-scan-in-proof-bad``
     - a scan input that also reaches a NAND gate, a scan flop whose SE
       follows ``scan_en`` through one inverter, one whose SE comes from a
       NAND gate, and constraints without the case analysis and without
       the hold companion
       (``scan_in_bad/``); ``check-scan-in-proof-good`` passes on the same
       netlists without those faults (``scan_in_good/``)

``check-ir-split-good`` reads two reports within their limits
(``ir_split_good/``) and must pass.

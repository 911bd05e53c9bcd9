Lappet-PDAF specification
=========================

Lappet-PDAF is the phase-detect autofocus tracking engine of the camera
processor. It takes phase-detect line pairs from the ISP front end, measures
the defocus of every window of a 32 x 16 grid by a sum-of-absolute-differences
(SAD) search, sums the defocus over a firmware zone weighted by confidence, and
runs a position-velocity-acceleration Kalman filter that gives the lens target
for the next exposure. It is built on ASAP7 at 1.0 GHz as two levels.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``pdaf_top``
     - one; its own logic is called the spine
   * - partition
     - ``pdaf_part``
     - ``u_part_nw`` (R0), ``u_part_ne`` (MY), ``u_part_sw`` (MX),
       ``u_part_se`` (R180)

Partition index ``p`` is 0 (NW), 1 (NE), 2 (SW) and 3 (SE). It reaches the
partition on ``cfg_part_id``, tied at the top, because one netlist serves all
four copies. Ports and registers are given in the interface specification
(doc/interface.rst).

Frame format
------------

A frame is 128 line pairs. A line pair is 1,024 pairs of 16-bit unsigned
samples, left and right, and arrives as 256 stream words of four pairs. Pair
``k`` of a word is ``tdata[32k+15:32k]`` (left) and ``tdata[32k+31:32k+16]``
(right), pair 0 first on the line. ``L[y][x]`` and ``R[y][x]`` denote the left
and right sample of pair ``x`` (0 to 1,023) of line ``y`` (0 to 127).

The frame is tiled as 32 window columns ``c`` by 16 window rows ``r``. Window
``(r, c)`` covers pairs ``32c`` to ``32c+31`` of lines ``8r`` to ``8r+7``. Its
point index is ``g = 32r + c`` (0 to 511).

Measurement of one window
-------------------------

All arithmetic below is integer and bit-exact. ``>>>`` is an arithmetic
(floor) right shift, ``/`` truncates toward zero, and ``clamp(v, a, b)`` limits
``v`` to ``[a, b]``.

SAD curve
   For shift ``d`` from -16 to 15 (curve index ``s = d + 16``)::

      SAD[s] = sum over y in 8r..8r+7, x in 32c..32c+31 of
               | L[y][x] - R[y][clamp(x + d, 0, 1023)] |

   Every sum fits in 24 bits unsigned. The clamp is the edge rule: beyond the
   frame's left and right edges the edge sample is repeated.

Minimum
   ``m`` is the lowest ``s`` at which ``SAD[s]`` is smallest.

Subpixel offset
   For ``m`` from 1 to 30, with ``a = SAD[m-1]``, ``b = SAD[m]`` and
   ``c = SAD[m+1]``, ``den = a - 2b + c`` (never negative) and
   ``num = a - c``. The offset is ``q = sign(num) * ((|num| * 128) / den)``,
   in 1/256 of a pair, so ``|q| <= 128``. It is 0 when ``den`` is 0 and when
   ``m`` is 0 or 31.

Defocus
   ``defocus = (m - 16) * 256 + q``, a signed 16-bit value in 1/256 of a pair.

Confidence
   ``avg = (sum of the 32 SAD values) >> 5`` and
   ``conf = min(65535, (avg - SAD[m]) >> 4)``, unsigned 16 bits. A flat curve
   gives 0.

Result
   The result of a window is the 32-bit word ``{conf, defocus}``.

Zone sum
--------

The zone is the set of points whose bit is set in the active zone mask. Every
masked point counts. Firmware is expected to mask at most 64 points, but the
sums are wide enough for all 512. For each frame::

   N = sum over the zone of conf * defocus      (signed, 41 bits)
   D = sum over the zone of conf                (unsigned, 25 bits)

If ``D`` is 0 the frame has no measurement. Otherwise the zone defocus is
``M = N / D``, which fits signed 16 bits.

Kalman filter
-------------

The filter tracks the subject's in-focus lens position in lens units, as
signed 32-bit values with 16 fractional bits (Q16.16). ``mul(a, b)`` is
``(a * b) >>> 16`` of the 64-bit product, and ``div(a, b)`` is
``(a * 65536) / b``. Every sum, difference, ``mul`` and ``div`` saturates to
the signed 32-bit range. The settings are ``KF_GAIN``, ``KF_Q0``, ``KF_Q1``,
``KF_Q2``, ``KF_R`` and ``KF_P0``, all Q16.16, taken from the copy of the
frame being filtered.

State
   ``x0`` (position), ``x1`` (velocity per frame), ``x2`` (acceleration per
   frame squared), the symmetric covariance ``p00, p01, p02, p11, p12, p22``,
   the flag ``init`` and the last target ``t``. Core reset clears all of them
   to 0.

Measurement
   ``z = t + mul(KF_GAIN, M << 8)``. The lens is taken to have reached the
   last target, and ``M << 8`` is the zone defocus in Q16.16 pairs.

First measurement (``init`` is 0)
   ``x = (z, 0, 0)``, ``p00 = p11 = p22 = KF_P0``, the other entries 0,
   ``init = 1``, and the target is ``z``.

Prediction (``init`` is 1), in this order::

   a00 = p00 + p01 + (p02 >>> 1)
   a01 = p01 + p11 + (p12 >>> 1)
   a02 = p02 + p12 + (p22 >>> 1)
   a11 = p11 + p12
   a12 = p12 + p22
   p00' = a00 + a01 + (a02 >>> 1) + KF_Q0
   p01' = a01 + a02
   p02' = a02
   p11' = a11 + a12 + KF_Q1
   p12' = a12
   p22' = p22 + KF_Q2
   x0' = x0 + x1 + (x2 >>> 1)
   x1' = x1 + x2
   x2' = x2

   Sums of three terms saturate after each addition, left to right.

Update (``init`` is 1 and the frame has a measurement)::

   S  = p00' + KF_R
   k0 = div(p00', S), k1 = div(p01', S), k2 = div(p02', S)
   e  = z - x0'
   xi = xi' + mul(ki, e)                       for i = 0, 1, 2
   pij = pij' - mul(ki, p0j')                  for ij = 00, 01, 02, 11, 12, 22

   If ``S`` is 0 or negative the update is skipped and the frame counts as
   having no measurement.

Without a measurement the prediction alone is kept (``x = x'``, ``P = P'``)
and the status bit ``NO_MEAS`` is set. With ``init`` still 0 and no
measurement, nothing changes, the target is ``t`` and ``NO_MEAS`` is set too.
With ``D`` = 0, ``ZONE_LAST`` shows 0 in bits 15:0, and after an update
skipped for ``S`` it shows ``M``. Bit 31 is clear in both cases. ``LENS_LAST``
and ``ZONE_LAST`` are cleared by a core reset.

Target
   ``t = x0 + x1 + (x2 >>> 1)`` from the state after the update (or the
   prediction), which is the position predicted for the next exposure. It is
   sent on ``lens_target`` once for every frame that is not abandoned, with or
   without a measurement.

Data placement and schedule
---------------------------

Strip banks
   The partitions hold 16 strip banks of 256 words. Local banks 0 and 1 of
   every partition form set 0, and local banks 2 and 3 form set 1, so each set
   has eight set banks ``b`` (0 to 7), with set bank ``b`` in partition
   ``b/2`` at local bank ``2s + (b mod 2)``. A window row (eight lines) fills
   one set. Word ``w`` (0 to 255) of line ``y`` of the row (0 to 7) goes to
   set bank ``b = (w + w/8) mod 8`` at address ``32y + w/8``.

Sets
   The writer alternates sets by rows actually written, not by ``r mod 2``.
   A row whose frame is abandoned before the lanes start reading it is not
   counted, and the next row is written into the same set.

Lanes
   There are eight lanes, global lane ``i = 2p + l`` for lane ``l`` of
   partition ``p``. Lane ``i`` takes the window columns ``c = i + 8n`` for
   ``n`` = 0 to 3, in that order, so partition ``p`` owns 128 points. Its local
   point index is ``8r + 2n + l``.

Steps
   The lanes step together. A row takes 512 steps, and step ``t`` of a row
   has window ``n = t / 128``, line ``y = (t / 16) mod 8`` and word
   ``j = t mod 16``. At step ``t`` lane ``i`` requests word
   ``w = 8c - 4 + j`` of line ``y``, which lies in set bank
   ``(i + f(j)) mod 8`` with ``f(j) = j - 4 + (j+4)/8 - 1``. The eight lanes
   therefore read eight different banks at every step. A word outside 0 to 255
   is not fetched, and the lane fills its four pairs by the edge rule.

Step enable
   The spine keeps the step counter, and sends one step enable to all four
   partitions with equal latency, at most once every four cycles. Step ``t`` of
   a row is enabled when the writer has passed word ``min(64n + 52 + j, 255)``
   of line ``y`` of that row (a word skipped by a short line counts as
   passed), or the row has been closed by an abandoned frame. The rule is
   conservative by up to seven words at the last four words of window 3. The
   lanes
   run from the last step of one row straight into the first step of the next.
   Results never decide when a row starts.

Reads and writes at a bank
   A read has priority at its bank. A write that meets a read of its bank in
   the same cycle waits in the partition's write queue, one entry behind the
   write port register, so two words in all. A bank sees
   at most one read in four cycles. Full lines send a partition at most two
   words in any four consecutive words. A short line or a frame start in
   mid-line restarts the stripe at bank 0, and the writer then spaces the
   words so that no partition receives a third word within four cycles. The
   queue therefore never overflows. Each beat passes an input register and a
   skid register ahead of that check, so the port can take one more word
   before ``s_axis_tready`` falls. ``s_axis_tready`` can be low for one or two
   cycles at a time within six cycles after the port accepts the first word
   of a line that follows a short line, or a frame start in mid-line.

Overrun
   Line ``y`` of a row is read for the last time at step ``384 + 16y + 15``.
   The writer may start line ``y`` of a row in a set only when the lanes have
   passed step ``384 + 16y + 17`` of the row before it in that set. Line 7
   waits until that row is finished, which is safe because the last 16 steps
   read words 188 and up, written at least 188 cycles after word 0. Otherwise
   the writer holds ``s_axis_tready`` low and sets the sticky status bit
   ``OVERRUN``. At full rate this never happens. The lanes start a row about
   1,400 cycles after its first word, and can start it up to about 2,490
   cycles after without a stall.

Lane data path
   Each lane reserves a slot of its eight-word input queue before it issues a
   request, and the crossbar returns a credit for every request that leaves its
   request queue. The return path never stalls, so no data is dropped. The SAD
   engine takes one pair per cycle, so a window takes exactly 512 cycles.

Latency
   From the lane's request register (cycle 0) to the lane input register the
   uncontended latency is 12 cycles for every lane and bank.

   ===== ========================================== =====================
   cycle register                                   place
   ===== ========================================== =====================
   1     ``ln_req`` output port register            partition p
   2     crossbar request queue                     spine
   3     grant and route register                   spine
   4     ``rp_`` input port register                partition q
   5     bank address register                      partition q
   6     SRAM read (register inside the macro)      strip bank
   7     bank read register                         partition q
   8     read-port output register after bank mux   partition q
   9     crossbar data input register               spine
   10    crossbar output register                   spine
   11    ``ln_rsp`` input port register             partition p
   12    lane input register                        lane
   ===== ========================================== =====================

History
   Each partition keeps the last four results of each of its 128 points in two
   128 x 64 history banks. The result of frame ``f`` goes to slot ``f mod 4``,
   where ``f`` is the frame count (``FRAME_COUNT``) of the frame. Slots 0 and 1
   are the low and high halves of a word of history bank 0, and slots 2 and 3
   of history bank 1, at the local point's address. The banks have no write
   mask, so an update reads the word and writes it back.

Frames and settings
-------------------

A frame starts with the beat that carries ``s_axis_tuser``. It ends after its
128th line. A frame start before the previous frame's 128th line ends abandons
the partial frame. The abandoned frame gives no lens target and sets the sticky
status bit ``ABANDONED``. Its rows that the lanes have not started are dropped.
A row that the lanes are already reading is closed: its remaining steps run at
full rate without waiting for the writer, and no result of it is used. The new
frame is processed normally. Windows of the abandoned frame that ended
before the abandonment are written into the history, since their data was
complete. Windows of a closed row that end later are not.

While the lanes run through a closed row, the new frame's first row is being
written, so afterwards the lanes can trail the writer by up to one row. They
catch up only when the stream pauses. Until then a row can complete up to
about 100 cycles after the specification's limit of 2,048 cycles from its last
line pair. This miss after an abandoned frame is a known limitation.

Settings are written to a staging copy and take effect when firmware sets the
apply bit. At the first frame start after that write, the staging copy becomes
the active copy of the new frame and the register file's applied copy, and the
apply bit clears. At a frame start with no apply pending, the new frame takes
the previous frame's copy. Every unit uses the copy of the frame whose work it
does, so the last row, the zone sum and the filter run of a frame use that
frame's settings although the next frame has started.

The active copies are kept in two slots. A frame that follows a complete frame
takes the other slot, and a frame start that abandons a frame loads the
abandoned frame's slot. The zone sum and the filter move to the other slot
each time they take a complete frame's sums, so a complete frame's copy stays
until the next complete frame has started, which is long after its filter run.
The zone sum drops the rows of an abandoned frame by the writer's close mark on
the lanes' steps, so no number of abandoned frames can void a complete frame's
last row.

Clocks, resets and modes
------------------------

``core_clk`` is the 1.0 GHz input clock. ``axil_clk`` is ``core_clk`` passed by
a clock gate whose enable toggles every cycle, so it runs at 500 MHz, is
balanced with ``core_clk`` by the tree, and every crossing between the two is
synchronous and timed. The generated clock is declared on the gate's output.
The divider's enable register drives ``axil_phase``, which is high in the
``core_clk`` cycle that ends with an ``axil_clk`` rising edge.

Each reset input is asynchronous. It enters its own ``reset_sync`` on
``core_clk`` (asynchronous assert, synchronous release, off the scan chains),
and passes two plain flip-flops on the free-running ``core_clk`` before it
reaches any other logic, the divider included. The rest of the design uses
synchronous resets, because ASAP7 has no scan flip-flop with an asynchronous
reset.

``core_rst_n`` resets the ``core_clk`` domain and the partitions (through
``sync_rst_n``, pipelined). The partitions see the synchronized reset three
edges after it leaves ``reset_sync``, so the spine takes it at once but is
held in reset until the partitions leave it: the spine never accepts a
request, response or stream beat that a partition still in reset would lose,
whatever the length of the reset pulse. The divider stops and ``axil_clk`` has no edge
until the reset ends, so an AXI4-Lite transfer in flight pauses and resumes.
The register file keeps its contents, the active copies included; the active
copy of the latest frame is the applied copy. The active copies are loaded
from the applied copy at the first frame start after the core reset, unless
an apply is pending, which loads the staging copy. The active copies have no
reset of their own, so ``axil_rst_n`` must be asserted at power-up, which
leaves the defaults pending for the first frame. A core reset keeps the
history. A result whose update the reset cuts is not written, and its point
keeps its older results.

``axil_rst_n`` resets the register file and the AXI4-Lite slave. The datapath
keeps running, and the reset leaves an apply pending with the default settings,
so the next frame start loads them.

============ ========= ========= ==========================================
mode         core_clk  axil_clk  held
============ ========= ========= ==========================================
``func``     1.0 ns    2.0 ns    ``scan_en`` = 0
``shift``    10 ns     10 ns     resets released
============ ========= ========= ==========================================

In ``shift`` the clock gate's test enable follows ``scan_en``, so ``axil_clk``
equals ``core_clk``. ``scan_en`` is not held in ``shift``: it is timed like
``scan_in``, with half the shift period outside at the top and the port
budget inside a partition, so that its tree to every SE pin and clock gate is
checked for setup and hold, and every flop's functional input is timed at
the shift period too. The partition's sign-off checks the tree inside a copy,
and flat timing checks it across the hierarchy. The top's sign-off reaches
only the spine's SE pins and clock gates, because the partition's timing
views carry no arcs from ``scan_en``. The partition has four scan chains and
the spine four.
The partition chains run to top-level ports. No chain ends on a synchronizer
stage.

Size
----

The requirements estimate 24,000 cells a partition and 16,000 in the spine.
Synthesis (ORFS with Yosys, ASAP7 at the slow corner, clock gates inserted,
counted by ``flow/scripts/cell_count.py``) gives these counts in run
make-signoff-11.

============== ========= ========= ==========================================
Level          Cells     Flops     Largest units
============== ========= ========= ==========================================
``pdaf_part``  52,069    9,813     ``sad_lane`` 20,847 and 20,555,
                                   ``min_search`` 4,889, ``strip_banks`` 3,650
spine          40,907    7,894     ``read_xbar`` 13,800, ``axil_regs`` 11,206,
                                   ``kalman`` 8,205, ``zone_accum`` 4,963
============== ========= ========= ==========================================

The block holds about 249,000 cells. ``LANES`` is 2, the smallest accepted
value, so the lane count cannot bring the partition nearer its estimate.
Each lane holds 32 shifts of 24-bit accumulation, a held copy of its 32 sums,
and an eight-word input queue, about 3,900 flip-flops. The spine holds the
1,024-bit crossbar return path, three 704-bit settings copies and a 32-bit
multiplier. The partition is above the specification's ceiling of 48,000
cells and the spine above its ceiling of 32,000. Both misses stand in
``signoff/pending``.

Floorplan
---------

The partition content is 6,340 um2 of SRAM (four 16.72 x 84.0 um strip banks
and two 16.72 x 21.6 um history banks) and 7,889 um2 of cells after
synthesis, counted with every flip-flop at the area of its scan twin. The
clock tree, the port-register balancing and the repairs add about 1,250 um2
(9,135 um2 of cells in run signoff-part-15). The outline is fixed at 172.632 um square
(``PART_OUTLINE``), which gives a 170.370 um square core inside the 1.08 um
margin for the power ring. Cells and SRAMs fill 49% of the core after
synthesis and 53.3% on the routed database (run make-signoff-11). Its side
is 0.024 um above a multiple of the 0.192 um M4 and M6 track period, so a
copy mirrored about the channel keeps its pins on the same tracks. The
outline is one of the specification's limits from the RTL freeze on, so a
change of synthesis or repair that no longer fits it must be undone rather
than grow the partition.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
     - Limit
   * - partition (each of four)
     - 172.632 x 172.632 um, core 170.370 um square
     - 172.632 um, fixed
   * - (cells + macros) over the core
     - 53.3% routed (run make-signoff-11)
     - 54%, within 3 points
   * - spine
     - 59.994 um wide
     - \-
   * - north-south channel
     - 6.120 um on each side of the spine
     - 10 um
   * - die
     - 405.258 x 351.384 um
     - \-
   * - notch (sensor receiver PHY)
     - 30.000 x 60.210 um, centred on the south edge
     - 30 x 60 um

``make utilization`` (``flow/measure/utilization.py``) measures each row on
the routed databases (doc/measurements.rst).

Inside the partition (R0) the four strip banks stand along the north edge in
two facing pairs, each pair sharing a channel for its address, write and read
registers. The history banks sit at the south edge by ``min_search``. The pins
are on the east edge, which faces the spine, in its south half, which is the
half nearest the die centre, on M4 and M6, ordered by bit from the die-centre
corner outward with the 128-bit buses interleaved bit by bit. The partition
routes on M1 to M6 with its power pins on M6.

At the top, NW is placed at R0, NE at MY, SW at MX and SE at R180, so every
partition's pin zone lies by the die centre. The spine is 60 um wide because
the crossbar's data crosses the die's centre line in the spine alone: at
least 1,024 data wires plus the write bus, requests and results, against
about 2,600 usable vertical tracks on M3, M5 and M7. The notch leaves the
spine 15 um on each side, so the crossbar and predictor sit north of it, and
the writer, registers and top ports at the north edge. The top routes on M1
to M7, crosses partitions on M7 only, and carries power on M8 and M9.

RTL freeze
----------

The RTL is frozen at commit ``311c122``. From then on an RTL change needs a
reason from a report, a review or a failing test, and the record of the run
that shows it goes in ``runs/``. Changes of synthesis, layout and constraints
go on under the same rule of a written reason, and do not count as RTL
changes.

RTL changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``99d94cd``
     - ``pdaf_top.sv``: the spine is held in reset until the partitions
       leave it (three flip-flops and an AND on the spine's synchronous
       reset). The partition's RTL is unchanged.
     - ``tests/reset_pulse`` failed on the frozen RTL: a ``core_rst_n`` pulse
       over one edge or none left the lanes one word off, and a beat taken in
       the first cycle after a reset was lost (doc/verification.rst, Core
       reset pulses).
   * - ``89e64ba``
     - ``axil_regs.sv``: the AXI4-Lite handshake outputs (``awready``,
       ``wready``, ``bvalid``, ``arready``, ``rvalid``) are held low while
       the register file is in reset, by an AND with its reset
       (``axil_reset``, which already covers the owed reset edge).
     - The partition's sign-off run in run make-signoff-2 failed its gate
       simulation on every test with power-up state seed 2: ``bvalid``
       was high in the first monitored cycle with no write open. A core
       reset holds ``axil_clk`` still, so the register file's flip-flops
       keep their power-up values until the first ``axil_clk`` edge after
       it, where a master samples them. Before commit ``99d94cd`` that edge
       came three cycles before the bench's monitors started, so the same
       fault did not show. The top bench passes all eight tests with
       power-up states all ones and seeds 1 to 3 on the fixed RTL (seed 2
       of ``workload`` fails on commit ``99d94cd``).
   * - ``caec23a``
     - ``sram_128x64.sv``: the history bank's macro is clocked through a
       clock gate (``ICGx1_ASAP7_75t_R``) enabled by the bank's read or
       write; its test enable is tied low in the RTL and to ``scan_en`` by
       the scan step. The macro's inputs and outputs are unchanged.
     - The partition's power report of run signoff-part-10 counted each
       history bank at 2.819 mW (the Liberty's charge for every clock edge)
       against the specification's 1 mW, and sign-off refuses the negative
       ``power.macro_mw`` that would have brought it down (Power, below).
   * - ``17c0f7b``
     - ``axil_regs.sv``, ``zone_accum.sv``, ``kalman.sv``, ``pdaf_top.sv``:
       the settings slot moves on only past a complete frame, and the zone
       sum voids a row by the writer's close mark instead of a two-bit frame
       number (Frames and settings, above). The partition's RTL is
       unchanged.
     - A frame start soon after a complete frame gave that frame a wrong
       lens target (new settings loaded into the slot that its last row,
       zone sum and filter still read) or none (a fourth abandoning frame
       start voided its last row). The bench runs ``settings_short``,
       ``settings_short_1500`` and ``abandon_burst`` fail on commit
       ``74e6c07`` and pass on the fix.

Constraints after the freeze
----------------------------

Two timing exceptions joined the top's functional constraints after the
freeze, each with its reason above it in ``flow/constraints/pdaf_top_func.sdc``
and a check that is seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Commit
     - Exception
     - Reason and check
   * - ``70b6869``, ``489c850``, ``3031c90``
     - ``set_multicycle_path -setup 2`` and ``-hold 1`` from
       ``[get_ports scan_in*]`` to ``[get_clocks core_clk]``
     - ``scan_en`` is held at 0 and each scan input reaches only SI pins of
       scan flops whose SE follows ``scan_en``: ``make scan-in-proof`` on the
       routed netlists (doc/measurements.rst). A multicycle rather than a
       false path keeps the inputs synchronous for sign-off's crossing
       check, and it ends at ``core_clk`` registers because in ``axil_clk``
       periods it would move the hold check of the spine's chain heads by a
       whole period.
   * - ``c9ceae7``
     - ``set_false_path -setup`` from ``u_axil_reset/pipe_q[1]`` and
       ``u_axil_regs/reset_owed_q`` to the five AXI4-Lite handshake outputs
     - The hold of those outputs in reset (commit ``89e64ba``) leaves a
       ``core_clk`` register on any edge; no change of it needs the setup
       check: asserted in ``make powerup`` (doc/verification.rst, Power-up
       states). Without the exception the timer gives these paths one
       ``core_clk`` period less the 900 ps output budget.

Power
-----

The supply comes from the chip's bumps, one bump of each rail every 50 um,
given to sign-off as feed points along the M9 straps under each 16 um pad. The
3% static IR limit is shared as 0.5% inside the partition and 2.5% above it,
because the two drops add. Each strip bank counts 4 mW and each history bank
1 mW, 72 mW for the block's 24 SRAMs.

The top's grid carries the supply on M8 and M9 straps of 1.8 um, one of each
rail every 6 um (30% of each layer to each rail), over M7 straps of 0.544 um
every 10.8 um that join the copies' M6 supply pins. Sign-off feeds each rail
at a point every 2 um along each of its M9 straps under a pad, from one strap
width inside the pad's edge (2 or 3 straps a pad).

The memory models charge a fixed energy for every clock edge. Both macros'
Liberty files give 1.345 pJ for each rising and each falling edge of ``clk``,
0.013 pJ for each transition of ``ce_in`` and ``we_in``, and 128.9 uW of
leakage. A strip bank's clock pin sits on ``core_clk`` without a gate, so at
1.0 GHz the timer counts 2 x 1.345 pJ x 1.0 GHz = 2.690 mW of internal power
and 2.819 mW in all. Sign-off adds ``power.macro_mw`` to that figure for each
instance, and a strip bank gets 4.000 - 2.819 = 1.181 mW. Enable transitions
add at most 0.026 mW (both enables toggling every cycle), and the read data
nets' switching comes from the workload. The timer charges nothing for the
address and data inputs.

A history bank's clock passes a clock gate of its own (``ICGx1_ASAP7_75t_R``
in ``sram_128x64``), enabled in the cycles that read or write the bank, so
its clock pin toggles only in those cycles. Without the gate a history bank
would count the Liberty's 2.819 mW, and sign-off refuses the negative
``power.macro_mw`` that would bring it down to 1 mW. On sign-off's workload
(the top bench's ``+test=workload``, 100,145 cycles) an RTL run counted 256
enabled cycles in history bank 0 and 512 in bank 1, in each of the four
copies: the Liberty then gives 2 x 1.345 pJ x 256 / 100,145 ns = 0.007 mW
and 0.014 mW of clock power, 0.136 mW and 0.143 mW with leakage.
``power.macro_mw`` is set for their mean, 1.000 - 0.139 = 0.861 mW, so that
the banks count 0.997 mW and 1.004 mW. The figure follows the workload: a
workload with more history traffic needs a new one. ``make bank-power``
reads each bank's figures from the partition's sign-off power run and checks
them (doc/measurements.rst). In run make-signoff-11 it read 4.006 mW for
each strip bank and 0.997 and 1.004 mW for the history banks.

The partition's tree stage (``flow/scripts/part_cts.tcl``) takes each strip
bank's clock pin and each history bank's gate's clock pin off the clock
before the tree is built, and hangs each on the nearest leaf of the register
tree afterwards; each bank's clock pin then gets a BUFx4 of its own beside
it, behind the gate for a history bank. Left on the clock, the gate would
go on the tree builder's macro tree and clock its bank far ahead of the
bank's registers.

.. list-table:: Power of one SRAM at 1.0 GHz on the workload
   :header-rows: 1

   * - Bank
     - Clock
     - Leakage
     - ``power.macro_mw``
     - Counted
     - Specification
   * - strip (``fakeram_256x128``)
     - 2.690 mW
     - 0.129 mW
     - 1.181 mW
     - 4.000 mW
     - 4 mW
   * - history bank 0 (``fakeram7_128x64``)
     - 0.007 mW
     - 0.129 mW
     - 0.861 mW
     - 0.997 mW
     - 1 mW
   * - history bank 1 (``fakeram7_128x64``)
     - 0.014 mW
     - 0.129 mW
     - 0.861 mW
     - 1.004 mW
     - 1 mW

Budgets
-------

Every signal that crosses a partition edge is registered on both sides: at
the partition's port and in the spine. A port path therefore has three parts.
The partition's part is the clock-to-output delay of its port register and
the output buffer, or the input buffer and the setup time of its port
register. The top's part is the wire between the partition pin and the spine
register, with its repeaters. The spine's part is the setup time or the
clock-to-output delay of the spine register.

The period is shared by the fixed-percentage method of *Time Budgeting in
Hierarchical Design* (section "Ways to divide the slack"). The partition keeps
35% of the period on each port path and the top gets the rest. The outside
share is written as the port delay of the partition's constraints, as in the
same document's section "What a budget looks like": an input delay is the
time that the spine and the top use before the data reaches the partition
pin, and an output delay is the time that they need after it. One set serves
all four copies, because one netlist and one layout are placed four times,
and the pin order puts the same bit at the same distance from the die centre
in every copy.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Mode
     - Period
     - Partition share
     - Input delay, max / min
     - Output delay, max / min
   * - ``func``
     - 1,000 ps
     - 350 ps
     - 650 / 0 ps
     - 650 / 0 ps
   * - ``shift``
     - 10,000 ps
     - 3,500 ps
     - 6,500 / 0 ps
     - 6,500 / 0 ps

In the limits these are ``input_pct = [0, 65]`` and ``output_pct = [0, 65]``
for every port, which follow the period of either mode. Uncertainty (30 ps for
setup) and the 5% derates are applied on each side in its own run, so the two
shares do not have to hold them.

The delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so that after clock tree synthesis both levels refer to
the same edge. The reference treats the clock latency at a block's port in its
section "Handling clocks in budgets". The partition is built with its own tree,
and the top balances its tree to the latency that the partition's timing views
give.

Sign-off wants the partition's port registers within 50 ps of the mean
arrival. A late register cannot be delayed into place, so the partition's
tree stage (``flow/scripts/part_cts.tcl``) first takes the clock gate of any
port register over +30 ps from the mean off the tree builder's delay buffers
ahead of it. It then delays early port registers with a buffer on their
leaf, in up to three rounds. Sign-off read the port registers within 35.4 ps
of the mean at SS (run signoff-part-15).

Hold is budgeted with a minimum delay of 0 on both sides (section "Exceptions,
hold and multi-mode", hold budgets). The partition must then meet hold on its
own input paths with no help from outside, and its output paths must not
change the pin before the hold uncertainty of 10 ps has passed. The top does
the same with its spine registers. Because the outside delay is never
negative, the joined paths meet hold when both sides do.

The top reads the partition through its timing views, which have two limits
that only flat timing shows:

- Each arc of a view is written once, with its max-delay figure. On the
  routed partition alone at FF, the min-delay path from the clock pin to each
  of the 360 outputs is 3.1 to 4.8% shorter than the max-delay path (median
  4.1%; ``ln_req_bank[7]`` 241.5 ps against 250.1 ps). Paths launched in a
  copy therefore meet hold at the top by up to 10 ps more than the copy's
  cells give. The top's hold repairs before routing derate the views' early
  delays by 0.90 in place of the constraints' 0.95
  (``TOP_VIEW_HOLD_DERATE``, ``flow/scripts/top_hold.tcl``). Sign-off and the
  final stage keep 0.95.
- A view gives each input one setup figure, taken at a sharp edge. Behind
  each ``scan_in`` pin stand two hold cells whose delay grows fast with the
  edge, so the view understates the copies' scan input paths, and the route
  from the scan ports on the north edge and the two hold cells (about 300 ps
  at SS) do not fit in the inside half of the 500 ps functional budget. That
  budget is the project's own, not the specification's, which sets the scan
  ports' budget in shift. The top's functional constraints give ``scan_in``
  a two-cycle setup multicycle and keep its hold check at its edge. The
  claim behind that exception is proved on the routed netlists by
  ``flow/measure/scan_in_proof.py`` (``make scan-in-proof``, a step of
  ``make signoff``): each of the 20 scan inputs reaches, through buffers,
  inverters, hold cells and partition pins only, the SI pin of exactly one
  scan flop, and each such flop's SE pin follows ``scan_en`` through buffers
  and an even number of inverters, so with ``scan_en`` held at 0 in the
  functional mode no flop samples a scan input. A hand-written bad case (a
  scan input into a NAND gate, an SE behind one inverter, an SE from a NAND
  gate, no case analysis) must fail with each fault named
  (``make check-scan-in-proof-bad``, in CI). The shift mode keeps the scan
  inputs' setup at its 10 ns period.

The top's ECO runs two sessions, each with one corner's views, because with
both corners loaded the timer gives ``axil_clk`` the slow corner's latency
up to its divider at FF too. The first (``flow/scripts/top_eco_setup.tcl``)
repairs slew, setup and hold at SS. The second (``flow/scripts/top_eco.tcl``)
repairs hold at FF, and once a cell has changed it routes every net again.
Its hold repair runs on a negative hold slack, and also whenever the first
session has changed a cell and the worst hold lies under the 10 ps margin,
because that route moves hold. It does not guard setup at SS. The final
stage therefore judges the ECO's routed database again and makes threshold
swaps only, each cell to its own twin, which keep every wire. A session at
SS swaps for setup on every endpoint under 5 ps, for hold and for slew
(``flow/scripts/top_final_swaps.tcl``). A
session at FF keeps each of those swaps only if the worst hold at FF stays
at the margin or at its first value, whichever is lower, swaps for slew at
FF, and gives the cells of each hold path under 3 ps at FF their next
slower twin, launching flop first, while the path's slack rises and the
worst hold does not fall (``flow/scripts/top_final_hold_ff.tcl``). A last
session at SS keeps each slew and hold swap at FF only if neither the worst
setup nor the worst hold at SS falls below zero or its first value,
whichever is lower (``flow/scripts/top_final_check_ss.tcl``).

The top's tree builder estimates clock wires on M5 (``set_wire_parasitics``),
while the router lays the leaf wires on M2 to M4, with about twice the
resistance a micron. A leaf buffer far from its registers can then miss the
60 ps clock slew limit at TT once routed, as behind ``u_line_writer``'s two
clock gates, whose registers stand in a column 125 um tall at the line
ports. The ECO's first session splits such leaves before its repairs
(``flow/scripts/clock_leaves.tcl``): the registers of a leaf that reaches
over 45 um are grouped by single linkage at 20 um, the groups within 45 um
stay on the buffer, and each other group gets a copy of the buffer at its
centre, fed from the buffer's input; a leaf with no group left moves to its
largest group. The final stage reports the clock slew at TT
(``flow/scripts/top_clock_slew.tcl``). The tree stage itself still builds
the far leaves; the mend comes in the ECO, whose route takes every net again
in any case.

The share follows from the shortest parts. The partition's part is short,
since its port registers sit at the pin edge. At placement, with ideal clocks
and before timing repair, the longest output path of the partition took
299 ps of its 320 ps (350 ps less the uncertainty): 146 ps of clock-to-output
of an ``SDFHx1`` scan flop with its wire, 96 ps for the inverter behind its
only output (``QN``), and 56 ps for the port buffer. The top's part is longer,
since a bit can cross up to half a partition edge and the spine to reach the
crossbar by the die centre. These figures are placement estimates. The
routed partition meets setup with its budgets in sign-off (+17.48 ps at SS,
run signoff-part-15), and flat timing checks the joined paths across the
spine and the four copies (doc/measurements.rst).

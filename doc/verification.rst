Lappet-PDAF verification
========================

Scene generator
---------------

The testbench and the reference model draw their frames from one synthetic
scene. Every sample is computed from the frame seed and its own position with
32-bit integer arithmetic, so you can build each stream word in the cycle that
sends it and keep no frame in memory. The left image is a hashed texture. The
right image is the left one shifted by a disparity that is constant over each
window and changes from window to window and from seed to seed, with a whole
and a fractional part. An optional flat region of windows holds both images at
one level, which gives windows with confidence 0.

A scene is set by the frame seed ``S`` (32 bits) and the flat region, given as
the window rows ``first_row`` to ``last_row`` and the window columns
``first_column`` to ``last_column``, or none.

Hash
^^^^

All values are unsigned 32-bit, every sum and product wraps modulo 2^32, and
``>>`` is a logical shift. The arguments ``a`` and ``b`` of ``key`` are signed
and enter in two's complement, so a pair index of -8 enters as 0xFFFFFFF8.

::

   mix(v):
      v = v ^ (v >> 16)
      v = v * 0x7FEB352D
      v = v ^ (v >> 15)
      v = v * 0x846CA68B
      v = v ^ (v >> 16)
      return v

   key(S, a, b) = S * 0x9E3779B1 + a * 0x85EBCA77 + b * 0xC2B2AE3D

Left image
^^^^^^^^^^

For line ``y`` (0 to 127) and pair ``x``::

   T(y, x) = mix(key(S, y, x))
   L(y, x) = 0x8000                     if (y, x) is flat
             0x4000 + (T(y, x) >> 20)   otherwise

``(y, x)`` is flat when ``0 <= x <= 1023``, ``first_row <= y >> 3 <= last_row``
and ``first_column <= x >> 5 <= last_column``. ``L`` is also defined for pairs
outside the frame (from -8 to 1031), because the right image reads them, and
those are never flat.

Disparity
^^^^^^^^^

Window ``(r, c)`` has the disparity ``d(r, c)`` in 1/256 pair, a signed value
from -2,048 to 2,047 (-8 to about +8 pairs), split into a whole part ``i``
(-8 to 7) and a fraction ``f`` (0 to 255)::

   V(r, c) = mix(key(S, r, c) ^ 0x5BD1E995)
   d(r, c) = (V(r, c) >> 20) - 2048
   i       = d >>> 8          (arithmetic shift)
   f       = d & 255

Right image
^^^^^^^^^^^

With ``i`` and ``f`` of the window ``(y >> 3, x >> 5)`` that contains the pair::

   R(y, x) = 0x8000                                               if (y, x) is flat
             ((256 - f) * L(y, x - i) + f * L(y, x - i - 1) + 128) >> 8   otherwise

``R(y, x)`` is the left image at ``x - d/256``, interpolated linearly, so
window ``(r, c)`` measures a defocus near ``d(r, c)``. Pairs near a window
border see the neighbour's disparity, so the measured value is not exactly
``d``. The expected results always come from the reference model.

Stream
^^^^^^

Beat ``k`` (0 to 255) of line ``y`` carries pairs ``4k`` to ``4k+3``. Pair
``p`` of the beat goes to ``tdata[32p+15:32p]`` (``L``) and
``tdata[32p+31:32p+16]`` (``R``). ``tuser`` is set on beat 0 of line 0 and
``tlast`` on beat 255 of every line.

Flat windows
^^^^^^^^^^^^

A window whose SAD curve reads only flat pairs has a flat curve and gives
confidence 0 and defocus -4,096. The curve of window ``c`` reads pairs
``32c - 16`` to ``32c + 47``, so every window of the region is of that kind
except those in its first and last column. Windows in column 0 or 31 need flat
pairs only on their inner side, because the edge sample is repeated. A zone
whose points all have confidence 0 has ``D = 0`` and no measurement. The
default zone (rows 4 to 11, columns 12 to 19) lies inside the flat region of
rows 4 to 11 and columns 11 to 20.

Inverted frames
^^^^^^^^^^^^^^^

A frame can be sent inverted: every sample ``v`` of both images is replaced
by ``0xFFFF - v``. The SAD curves, and so the results, are unchanged, but the
high sample bits that the scene otherwise never sets (bits 12 and 13) then
toggle on the strip-bank data path.

Check values
^^^^^^^^^^^^

The sum of a line is the 32-bit sum of its 2,048 samples, left and right.

.. list-table:: Line sums
   :header-rows: 1

   * - Seed
     - Flat region (rows, columns)
     - Line 0
     - Line 40
     - Line 127
   * - 1
     - none
     - 0x02408103
     - 0x023F549A
     - 0x023E3FFC
   * - 2
     - none
     - 0x0240DD69
     - 0x023FD335
     - 0x023E92F6
   * - 52
     - 4 to 11, 11 to 20
     - 0x0240BE8B
     - 0x02CD7E62
     - 0x023F2F36

.. list-table:: Single values for seed 1
   :header-rows: 1

   * - Value
     - Result
   * - ``mix(1)``
     - 0x688990C0
   * - ``T(0, 0)``
     - 0x6D523710
   * - ``T(0, -8)``
     - 0x9F71E1B6
   * - ``d(0, 0)``, ``i``, ``f``
     - -690, -3, 78
   * - ``L(0, 0)``, ``R(0, 0)``
     - 0x46D5, 0x4A99
   * - ``tdata`` of line 0, beat 0
     - 0x4B0C4B52455B48F247C742F14A9946D5
   * - ``tdata`` of line 127, beat 255
     - 0x4BD6412C4CC048E84B5944834AAE4FF6

Register probe
--------------

Three mutants of the top's sign-off draw survive the top-level bench (runs
signoff-top-16 and signoff-top-18), because none changes a port in any of its eleven runs.
Sign-off's bench rules keep a bench from reaching inside ``dut``, so the
answer is a test of the project's own, ``tests/probe/run.sh``, which runs in
CI and does not count in sign-off's mutant check.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Probe
   * - 5
     - the condition of ``min_search``'s result load inverted for
       ``res_void_q`` in ``u_part_sw``
     - a scratch copy of the RTL with the change failed the probe (not in
       CI)
   * - 34
     - the compare of read port 0 against local bank 1 stuck at 1 in
       ``strip_banks``'s ``read_hit``, in ``u_part_se`` only
     - ``run.sh --bad-hit`` (in CI)
   * - 104 (control draw)
     - the output of ``sums_void_q`` inverted in lane 1 of ``u_part_ne``,
       and the register's hold path fed from that output
     - ``run.sh --bad-void`` (in CI)

The probe runs the top-level bench's ``lines`` run unchanged and checks, on every
falling edge, by hierarchical reference:

- ``min_search`` in each copy: the result registers load only on an edge with
  ``start`` high, each with the picked lane's value, and hold otherwise;
- each lane's window snapshot: it loads only with ``last_diff_q``, its point,
  slot and void flag are those that the lane's inputs gave with the window's
  last step, and it holds between loads (the sums are checked for holding
  only, not for value);
- the strip banks in each copy: a bank's read enable (``bank_re_q``) rises
  exactly for the cycle after a valid read port asks for that bank, and a
  write is held back exactly when a valid port reads the write's bank;
- the line writer's registers with a reset value hold it from reset until the
  first step.

Each check fails if it saw no event. Each bad case builds a scratch copy of
the RTL with one change and must see the bench fail on it. ``run.sh --bad``
inverts bit 1 of the reset value of the line writer's ``row_frame_q``, which
since commit ``17c0f7b`` drives no logic, so it tests the reset-value check
alone.

Survivor 104 toggles the stored flag on every edge between two loads, so the
flag is right an odd number of edges after a load. Only ``min_search`` reads
it, once a window, and since both lanes of a copy step together and end every
window in the same cycle, the search takes lane 1's flag 49 edges after the
load, when it is right. A random stress bench (outside the repository; 24
frames with pauses, short lines, abandoned frames, core resets of 4 to 43
cycles, lens back-pressure and 2,255 history reads) gave the same value on
every output port in every cycle as the RTL, for two seeds. No test at the
ports is known that catches it. ``run.sh --bad-void`` must see the bench fail
on lane 1's snapshot changing between loads. A copy with the register's input
inverted instead, so that the flag is wrong at every read, fails the
top-level bench's ``resets``, ``history`` and ``abandon`` runs.

With survivor 34 every valid read on port 0 of ``u_part_se`` also counts as a
read of bank 1. Bank 1's read enable rises and its address register loads,
and a write to bank 1 in that cycle waits in the write queue. No port sees
it. The crossbar routes only local banks 0 and 2 to port 0, so port 0 never
selects bank 1's data. Port 1 samples bank 1's read register only on the edge
after its own read of bank 1 loads it, and when both ports ask for bank 1 in
one cycle, port 1's address is taken. Each read port gets one request a step,
and steps are at least four cycles apart, so a held write goes in a later
cycle and the queue does not overflow. In all eleven runs of the top-level
bench, with assertions on, a scratch copy of the RTL with this change gave
the same value on every output port at every falling ``core_clk`` edge as
the RTL. ``run.sh --bad-hit`` must
see the bench fail on bank 1's read enable and on held writes in
``u_part_se``. On the ``lines`` run it finds 11,592 false read enables and
1,070 false holds there, and no error in the other copies.

The same stress bench once tripped ``sad_lane``'s own assertion "response
with no reserved slot" in lane 1 of ``u_part_nw`` after a ``core_rst_n``
pulse that spanned exactly one clock edge in mid-traffic (one of two seeds).
The section below follows it up.

Core reset pulses
-----------------

``tests/reset_pulse/run.sh`` (``make reset-pulse``) plays a frame after a
power-up reset as the reference, then cuts a frame in mid-traffic, pulses
``core_rst_n`` and plays the reference frame again; the lens target,
``ZONE_LAST`` and all 512 history results must equal the reference. Its four
cases: a glitch between two edges and a pulse over one edge and over two
edges, each at four timings within the lanes' four-cycle step, and a 20-edge
pulse with the next frame start accepted in the first cycle after the reset.
The cases check that the spine is held in reset until the partitions leave it
(the specification's Clocks, resets and modes). A pulse over one edge or none
would otherwise leave a lane's queue one word off until the next reset, and a
beat accepted in the spine's first free cycle after a reset would be lost.
The top-level bench's ``resets`` run cannot see a lost beat, because every
frame in its script uses the same scene, so the word left in the bank equals
the lost one. The test runs in CI.

``LENS_LAST`` and ``ZONE_LAST`` are cleared by a core reset (the
specification's Kalman filter). In each case with a gap before the next
frame, the test reads both registers right after the pulse and both must be
0; the reference frame must leave a nonzero ``ZONE_LAST`` and lens target,
or the test fails, so that a kept value would show. The top-level bench's
``resets`` run reads both just before and just after the core reset in its
cut frame: the reference model gives 0x800000B2 and 0x00010B00 before, 0 and
0 after.

These reads catch a mutant that inverts the condition of the ``LENS_LAST``
and ``ZONE_LAST`` loads in ``kalman`` (``if (finish)`` to
``if (!(finish))``), which passed every test in CI before they were added.
The two registers then load in every cycle but the filter's last. The
filter's measurement flag and zone defocus registers have no reset, so in
the cycle after a core reset ``ZONE_LAST`` takes the last measured frame's
word again. On a scratch copy with that change, the bench's ``resets`` run
fails on the read after the reset (0x800000B2 seen, 0 expected; ``signoff
run --only lock,design,bench``, run on 2026-12-26), and the core reset pulse
test fails in its glitch, one-edge and two-edge cases, at all four timings
of each. ``run.sh --bad-kept`` (in CI) builds that copy, plays the one-edge
case and passes only if the reads after the reset see the kept value.
The mutant's other effect, ``LENS_LAST`` and ``ZONE_LAST`` following the
filter's working registers while it runs, falls where the reference model
leaves both reads undecided (from a frame's last beat for at least the
4,096-cycle frame loop), so no read is checked there.

Power-up states
---------------

Sign-off's gate simulation plays the top-level bench from power-up states
of all ones and of random seeds; its RTL bench does not. A core reset holds
``axil_clk`` still, so the register file's flip-flops keep their power-up
values until the first ``axil_clk`` edge after the reset, where a master
samples them. The AXI4-Lite handshake outputs (``awready``, ``wready``,
``bvalid``, ``arready`` and ``rvalid``) are therefore held low while the
register file is in reset. ``tests/powerup/run.sh`` (``make powerup``, in
CI) runs the bench's eleven tests in Verilator from four power-up states
each (all ones and seeds 1 to 3), and all 44 runs must pass.
Its bad case (``--bad``, in CI) removes the hold from a copy of the register
file and passes only if the workload test from seed 2 fails.

The hold is an AND of each handshake register with the inverse of the
register file's reset, which leaves ``core_clk`` registers on any
``core_clk`` edge. The top's functional constraints leave out the setup
check from those two registers (``u_axil_reset/pipe_q[1]``,
``u_axil_regs/reset_owed_q``) to the five outputs, which the timer gives one
``core_clk`` period less the 900 ps output budget.
``tests/powerup/axil_reset_check.sv``, bound into ``pdaf_top`` in every run
of ``make powerup``, asserts the two claims behind that exception from the
first reset on: whenever the reset falls, the five handshake registers are
0, so no output moves; and an output that changes on a ``core_clk`` edge
that is no ``axil_clk`` edge falls to 0 under the reset, within four edges of
a low ``axil_rst_n`` at the port. The ``resets`` test gives such an off-edge
fall in every run. Two bad cases, in CI, must see each check fail:
``--bad-owed`` (the owed reset left out, for the release check) and
``--bad-edge`` (``bvalid`` following the phase register, for the off-edge
check). The checks read RTL signals and do not run on netlists.

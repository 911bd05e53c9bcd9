Top global route 1: crossbar tracks and the filter's decode
==========================================================

The placed top (four partition copies from the placed partition's
abstract, spine at commit 87438ed) was routed globally on M1 to M7 to
check the spine width against the crossbar's traffic, as the review asked
(R11), and to see timing with routed wire estimates.

``flow/centre_line_use.py`` counts, for each vertical layer, the nets whose
route guides cross the die's east-west centre line inside the spine, and
compares them with the layer's tracks over the spine's 60 um:

::

   die 383.4 x 329.5 um, spine 161.7 to 221.7 um, centre line at y = 164.7 um
   INFO M3: 774 nets cross on 1666 tracks, 46.5% (guide 70%)
   PASS M5: 708 nets cross on 1249 tracks, 56.7% (guide 70%)
   PASS M7: 352 nets cross on 937 tracks, 37.6% (guide 70%)

Global routing finished with no overflow. The 60 um spine therefore holds
the crossbar's centre-line crossing with margin. The same route measured
against the router's derated capacity, read off its congestion map in an
exploratory run that is not part of the flow, showed about 86% on M5 and 76%
on M7 at the centre line, so the margin is smaller than the track count
suggests and detailed routing must confirm it.

With global-route parasitics the worst setup slack at SS was -81.3 ps (-86.7
ps in the exploratory run), against -15.2 ps at placement. Every failing path
ran inside ``kalman``:

::

   u_kalman/divisor_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  940.5 1027.2  -86.7 (VIOLATED)

The program word ``op_q`` was decoded into operand and addend selects that
fanned out to 64 loads and then drove 32-bit muxes ahead of the adder and
the divider. The fix (commit 2009584) works the selects out a cycle ahead
into flip-flops. The filter's latency stays at 256 cycles, and its unit bench
and the top bench pass bit-exactly.

================================== ============ ============
Figure                             before       after
================================== ============ ============
worst setup slack, placement       -15.2 ps     -3.6 ps
worst setup slack, global route    -81.3 ps     -23.9 ps
overflow                           0            0
M5 / M7 tracks at the centre line  56.7 / 37.6% 53.7 / 36.5%
================================== ============ ============

The "after" column is run top-route-2 on commit 2009584. Its worst placed
path is still in the filter (``u_kalman/parity_q`` to ``divisor_q[31]``,
-3.6 ps), and global-route parasitics take it to -23.9 ps. Hold was not
judged, since the clocks are ideal and nothing was repaired.

final-9: the layout of the mended RTL, not routed clean
=======================================================

Run final-9 built the layout of the RTL that mends D1 to D4 (*Design review*),
without the last mend of commit a646078, from a clean clone of commit f2a463e, with ``make tech synth floorplan pdn
place scan cts route``, on the outline frozen at RTL freeze. It stopped in
the route stage with router markers left, so it has no ECO, GDS or sign-off.

======================= ==================== ====================
figure                  final-8 (full-10)    final-9
======================= ==================== ====================
synthesis cells         82,107 and 10 SRAMs  86,256 in all
synthesis worst slack   -109 ps              -87.7 ps
placement WNS, hold     not kept             -13.3 ps, -7.8 ps
SLVT after placement    4.5% (final-7)       3.8%
flow drop after place   not kept             1.44% VDD, 1.50% VSS
after the clock trees   not kept             +39.0 ps setup, +10.0 ps hold
cells after the trees   not kept             106,781
global route            0 overflow           0 overflow, 1,625,089 um
router markers          0                    87, then 71
======================= ==================== ====================

The mends added logic in every bank channel (a dead bit in each bank queue
entry, the marks of the entries present at the mask, the evict notice in the
pipes) and in the tracker (the notice compare over its 32 entries), about
4,100 cells in all. Global routing fitted, with channels 1 and 2 under the
band at 91% and 92% of M6 near their mouths:

.. code-block:: text

   channel 1, x 117.7 to 153.0 um, 10 um either side of y 88.8 um: M2 67%; M3 76%; M4 69%; M5 74%; M6 92%; M7 100%
   channel 2, x 187.6 to 222.9 um, 10 um either side of y 88.8 um: M2 65%; M3 81%; M4 68%; M5 79%; M6 91%; M7 100%

Detailed routing went from 39,585 markers to 87 in 14 rounds and 57
minutes, and stopped there, because its count no longer fell:

.. code-block:: text

   [WARNING DRT-9910] 87 violations are left after 14 rounds; this call does not close the route.
   [ERROR RCX-0577] 69 faults of the layout; no parasitics are kept.

The stage then failed at extraction. The router takes up from the wires that
a call leaves, so commit 4c98dac moved the stage's part from the filled
layout on into ``flow/route_close.tcl``, which calls the router again while
markers are left, up to three more calls. That part was run by hand on the
database that the stage had written after its fill, with the stage's own
setup lines, to save the first call's hour. The second call ended at 71
markers after 12 minutes, and the third swung between 58 and 316 and was
stopped. The route of this layout is therefore not closed.

Nearly all markers lie in two places at the east edge of the M7 band
(229.9 um), where channel 2 meets bank 5's pin edge: at the top of the die
(x 220 to 240 um, y 160 to 174 um, 234 of the 306 markers of the last
round, on M2, M4 and M6) and at the channel's mouth (x 220 to 230 um, y 80
to 90 um, 32 markers). The cells at the top (x 210 to 225 um, y 155 to 174 um) are 152 of bank 5's
queue, 51 of bank 5's pipeline, and 82 of bank 6's queue, whose bank stands
in channel 3, so the wires of those queue entries to bank 6's pipeline cross
banks 5 and 6 on M5 and M6 just where the band bars M7.

The placer does not keep the bank queues in their channels, as the plan
has them. Counted in the routed DEF (cells below the macro row, y < 88 um,
count as the south strip):

========= ================ =============================================
bank      queue cells      where
========= ================ =============================================
0         1,511            all in the south strip, mean x 216 um (its
                           channel lies at x 48 to 83 um)
2         1,501            1,128 south (mean x 261 um), 368 in channel 1
4         1,498            940 south, 436 in channel 2, 122 in channel 3
5         1,497            988 south, 317 in channel 2, 192 in channel 3
6         1,507            894 south, 122 in channel 2, 491 in channel 3
7         1,514            all in the south strip, mean x 279 um
========= ================ =============================================

The pipelines stand in their channels with about a third of their cells in
the south strip. Two banks' logic takes about 1,850 um2 of a channel's
3,000 um2, before clock and hold buffers, so the queues cannot all move into
the channels. Whether the queues lay the same way on final-8 was not
checked.

A global route of the clock-tree stage's database, read gcell by gcell in
10 um boxes, shows where the room goes. Over the macros under the band, where
M7 is barred and the macros take M1 to M4, M6 is the only layer that runs
east and west, and it is 96% to 99% used in every box from y 90 to 170 um
between x 160 and 230 um (99% at x 220 to 230, y 160 to 170 um, where the
router left most markers). M5 there is below 50%. Wires that cross the band
above the south strip have no other layer, so any growth of the traffic
between the channels meets the router at the band's east edge.

Run place-2 tried the first idea at global routing, on a clean clone of
commit b504a58 with a trial change of ``flow/place.tcl`` that was not
committed: the queues of each bank pair were kept in a region of 35 x 48 um
just south of their channel's mouth during global placement. Setup after the
clock trees improved from +39.0 ps to +61.6 ps, with 109,309 cells against
106,781, but global routing did not fit:

.. code-block:: text

   [WARNING GRT-1285] 1659 nets must cross the edge of the area from (116.8, 88.9) to (153.3, 173.9) um, but at these settings the router counts 1579 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

It began with 82,496 tracks short against 47,083 and ended with 4,326 short,
with 1,953,729 um of wire against 1,625,089 um. Each queue takes the flits of
both ingresses, so queues spread under the four channels pull both ingress
buses along the whole south strip and into each mouth. The queues are not to
be pinned under their channels.

Not done: a layout that frees M6 over the band's east edge, judged at global
and detailed routing, then the ECO and a whole sign-off of the mended RTL.
The route stage's second and later calls have not yet run in one session
with the first.

``final-9/route.png`` shows the layout as the route stage's first call left
it, drawn from its DEF with ``flow/picture.tcl``.

route-4: the layout of the rotating tracker choices
===================================================

The RTL of commit d84fccc (*Design review*, D7 and D8) synthesizes to 93,744
cells besides the ten SRAMs, against 91,658 for final-11. The tracker grew by
1,324 cells and 109 flops: the three rotation masks and the two counts of
ready edges. The runs below start from that one netlist and the frozen
outline, each in a checkout of its own with its own build folder, and change
only the settings named. Each was judged at the end of routing or of the ECO.

At the settings of final-11
---------------------------

Run route-4a used the flow of commit 290bcbc as it stood: every fourth pair of
M6 straps over the SRAMs widened from the nearest M7 strap west of the band to
the nearest east of it, and a target density of 0.52. After the clock trees
setup stood at +50.0 ps (final-11: +53.0 ps). Global routing warned that 7% of
the die asked for more than detailed routing can fill, and 12% after the hold
repair of the route stage, which added 4,639 hold cells. The first call of the
detailed router fell from 36,466 markers to 1,256 in six iterations, and then
stayed between 203 and 222 from the tenth to the thirteenth, where the run was
stopped:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      0      3      0      1      0     12      0      2      0
   Metal Spacing       21      1      0     20      0      1      0     12      0      1
   Short               17      1      0     11      0      2      0     96      0      1

95 of the 213 markers were M6 shorts, and the M6 and V5 markers lay 10 um
either side of the band's edges (x 108 to 122 um and 218 to 236 um), over
the SRAMs from y 125 um to the top. Under the band M6 is the one layer on
which wires cross the macro row from east to west, and at each edge the wires
that run on M7 outside the band come down to it. About 200 nets cross each
edge there on M6 in the routed layout of route-4b, most of them buffered
fan-outs of the tracker and the banks.

Trials
------

======== ======================================== ============== =============== ============== ==============
run      change from route-4a                     after the      route stage     ECO            last state
                                                  clock trees
======== ======================================== ============== =============== ============== ==============
route-4b every eighth pair widened                +23.0 ps       0 markers,      4,603 hold     stopped at 28
                                                                 +0.4 ps, 56     cells, router  markers, 14 M6
                                                                 slew misses,    stalled        shorts at the
                                                                 drop 2.04%                     west edge
route-4c target density 0.50                      +45.0 ps       0 markers,      4,617 hold     stopped at 57
                                                                 -39.6 ps, 76    cells, router  markers, M6 at
                                                                 slew misses,    stalled        both edges
                                                                 drop 1.91%
route-4d hold margin of the route stage 20 ps     as route-4a    17,829 ends,    not reached    stopped
                                                                 21,004 hold
                                                                 cells
route-4e half the wide pairs stop 10 um inside    +33.0 ps       0 markers,      5,180 hold     stopped at 28
         the band (edge zone)                                    -68.3 ps, 66    cells, router  to 149 markers
                                                                 slew misses,    stalled
                                                                 drop 2.00%
route-4f edge zone and density 0.50               +51.3 ps       0 markers,      4,693 hold     0 markers,
                                                                 -61.3 ps, 40    cells, closed  +37.2 ps, 13
                                                                 slew misses,                   slew misses
                                                                 drop 2.06%
route-4g route-4f's route, ECO repairs hold at                   as route-4f     165 hold       0 markers,
         the ends under 12 ps alone                                              cells, closed  +41.3 ps, 12
                                                                                                slew misses
route-4h route-4e's route, ECO as route-4g                       as route-4e     410 hold       stopped at 37
                                                                                 cells, router  to 205 markers
                                                                                 stalled
======== ======================================== ============== =============== ============== ==============

Slacks are setup in ``func`` at SS, and the drop is the flow's at the default
toggle rate. Fewer wide pairs (route-4b) or a lower density (route-4c) let the
route stage close, but the ECO's first round then added some 4,600 hold cells
and its router stalled at the band's edges again. In both the ECO had padded
every end under 15 ps. On the routed layout of route-4b, at FF and on the
extracted wires:

============================ ======= ======= ======== ========
ends under                   6 ps    9 ps    12 ps    15 ps
============================ ======= ======= ======== ========
scan inputs (``SI``)         4       15      136      1,151
other ends                   4       17      42       114
============================ ======= ======= ======== ========

A hop of a scan chain between flops on one leaf of the clock tree meets hold
by about 13.4 ps at FF (clock to output 32 ps, the SI pin's hold time of
10.6 ps and the 8 ps of uncertainty), so the shift paths lie thick between
12 and 15 ps. The ECO's target is 12 ps, and it now pads only the ends under
it, up to 15 ps, with the router's own options for that (route-4g and
route-4h). Its first round then added 165 hold cells on route-4f's layout in
place of 4,693, and both rounds routed with no marker. On route-4e's layout,
at 0.52, the ECO's router still stalled at the top of the band.

These were also tried and dropped:

- Route-4c's ECO with the hold padding to 13 ps for every end under it took
  3,788 hold cells, and its router stalled at 49 to 63 markers.
- Route-4c's ECO with every signal wire taken up and routed again from a new
  global route closed with no marker, but setup fell to -262.9 ps, and to
  -147.9 ps after the second round.
- The hold repairs after the clock trees and on the global routes aiming
  at 12 ps, on the ends under 10 ps alone, took 6,480 and 6,630 hold cells
  against 6,465 and 4,600, and the routed setup fell to -190.3 ps at 0.50.
- A global-routing adjustment that closed the strip between the core's top
  edge and the die's changed nothing: the router's counts were those of
  route-4e and route-4f, marker for marker.
- Nets over the slew limit taken up in the ECO and routed again: the second
  round of route-4f's layout stopped at 17 markers. A buffer in the south
  strip halfway along each such net, on route-4g's layout: 47 markers.

Commit 91742fa takes the edge zone, the density of 0.50 and the ECO's hold
repair of the ends that miss.

Slew misses left
----------------

The twelve misses of route-4g are on nets from bank 5's result register and
from the mask broadcast at the top of channel 2 to tracker cells at the top of
channel 1 and to banks 4 and 5. The router took each down channel 2 on M5,
across the south strip and up channel 1, about 300 um, with the worst slew
865 ps against the limit of 320 ps (``load_slew38211/A``). The repair judges a
routed net by its estimate, which runs straight over the SRAMs, so it found
no repair and the misses stay through both ECO rounds. At 0.50 the tracker
spreads further from the middle of the south strip than on final-11: 2,049 of
its cells stand at the west end of the macro band and 153 at the tops of
channels 1 and 2, against none and 74 on final-11.

Drop at the default toggle rate
-------------------------------

The flow's drop rose from 1.65% on final-11 to 2.06% on route-4f and route-4g,
over the grid's design target of 2%, while the sign-off drop with the
workload's activity is judged against 3%. The flow's power at the default
toggle rate rose from 132 mW to 150 mW. On the routed layouts the timer's
power at SS was 127.4 mW on route-4e against 108.9 mW on final-11, up 15% to
21% in every group, the SRAMs' internal power included, which follows the
slews at their inputs. The cause was not looked into further.

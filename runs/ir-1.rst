ir-1: cause of the drop under the M7 band
==========================================

The flow's static analysis of the final-4 layout (commit 751ba0a, rebuilt
unchanged by full-6 and release-1.0) reads 2.52% on ``VDD`` and 2.51% on
``VSS`` at SS and 0.63 V, with the specification's SRAM powers and the
default toggle rate for the cells. The grid is designed for 2%. Run ir-1 is
``make ir-causes`` (``flow/ir_causes.tcl``, commit 44d84cc) on that layout,
followed by trial grids drawn on the same layout and analysed without
routing.

The worst point of both rails lies at x = 171.3 um, y = 58.3 um, in the middle
of the band (114.99 to 229.94 um) over the south strip, 28 um below the
macro row. The cells within 25 um of it draw 8.3 mW, and the south strip
under the band draws 28.1 mW of the cells' 81.7 mW:

=============================== =========== =============== ==========
cells                           near, mW    under band, mW  die, mW
=============================== =========== =============== ==========
bank logic and registers, all 8 4.57        15.37           44.86
crossbar                        1.48        2.99            4.96
ingress ports                   0.57        1.83            3.16
tracker                         0.36        2.33            14.27
clock buffers, all levels       0.41        1.27            3.36
clock gates                     0.03        0.16            0.39
other logic and hold buffers    0.94        4.15            10.70
total                           8.35        28.10           81.70
=============================== =========== =============== ==========

Every bank has logic near the worst point, between 0.3 and 1.3 mW each, so
the hot spot is the crossbar with the banks' front ends, where requests from
the south ports fan out to the eight banks. The clock tree's root buffers
stand there too (the worst instance is ``clkbuf_0`` of bank 0's pipeline
clock), but the clock buffers of every level draw 5% of the power near the
worst point. Moving them would not change the drop.

The share of each part of the grid in the worst drop is found by cutting its
resistance by a tenth. The drop is a sum over the grid's resistors, each
weighted by its resistance, so the fall in the drop divided by a tenth is
that part's share, and the shares add up to the drop within 3%:

===================== ========= ========= =========
part of the grid      VDD, mV   VSS, mV   share
===================== ========= ========= =========
M1 and M2 rails       1.70      1.56      10%
M2 to M5 via stack    0.32      0.33      2%
M5 straps             1.84      1.83      11%
M5 to M6 vias         0.02      0.02      0%
M6 straps             12.51     12.53     78%
M6 to M7 vias         0.09      0.09      1%
M7 straps             0.02      0.02      0%
worst drop            16.11     15.97
===================== ========= ========= =========

The cause is the lateral M6 run from the middle of the band to the nearest
M7 strap, up to 57 um, which carries the current of the cells under the band.
The vias to M7 at the band edges have enough cuts.

Trials
------

Each trial changes the grid on the final-4 layout (trial M on the layout of
grid-1) and reads the worst drop. Widths of 0.544 um at a pitch of 1.2 um
break the kit's 0.072 um spacing of wide M6 and were drawn to bound the gain.

===== ======================================================================= ======== ========
trial grid                                                                    VDD, mV  VSS, mV
===== ======================================================================= ======== ========
none  final-4                                                                 16.1     16.0
A     M6 straps 0.544 um over the band, pitch 1.2 um (breaks spacing)          10.3     10.2
B     M6 straps 0.416 um over the band                                        12.4     12.3
C     0.544 um over the outer 25 um of each side of the band (breaks spacing) 12.3     12.2
D     B and M5 straps of 0.216 um                                             11.5     11.4
E     D with 0.544 um at a pitch of 1.28 um                                   10.1     9.9
F     B and M5 at a pitch of 0.9 um                                           11.4     11.3
H     E under the south strip only                                            11.9     11.4
I     D under the south strip only                                            11.9     11.6
K     H and every other pair over the macros                                  10.2     10.1
L     I and every other pair over the macros                                  11.7     11.5
M     every other pair under the strip and over the macros (grid-1 layout)    11.8     11.7
===== ======================================================================= ======== ========

M6 at 0.416 um leaves no signal track between a pair of straps, because the
window for a wire's centre is 8 nm wide. Any widening that lowers the drop
by a useful amount under the south strip therefore takes M6 from the
signals that cross the band there. Trial K became run grid-1 and trial M
run grid-2.

The second lever is the current itself. Placement was run again on a grid
without widening under the strip (M5 0.216 um, M6 at 1.28 um with every
other pair widened over the macros), with a screen of reduced density over
the middle of the band below the macros during global placement:

========================================= =============== ========== ==========
screen                                    placement WNS   VDD        VSS
========================================= =============== ========== ==========
none                                      +15.4 ps        1.96%      1.94%
40% over x = 140 to 205 um                +63.9 ps        1.35%      1.31%
35% over x = 130 to 215 um                +27.4 ps        1.37%      1.31%
========================================= =============== ========== ==========

These are the placement stage's own drops, which have read a tenth to a
fifth below those after the ECO. The first screen became run grid-3.

Not done: the trials are static analyses of one layout each, without
routing, and the placement screens were judged at placement alone before
grid-3 routed the first of them.

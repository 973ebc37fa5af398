final-11: the layout with the 16-flit ingress holds
=====================================================

The RTL of commit 9716001 (*Design review*, D5 and D6) synthesizes to
91,668 cells with the ten SRAMs, against 86,342 for final-10. Most of the
5,300 cells are the two holds of 16 flits of 86 bits, their read
multiplexers and their dead-agent checks. The outline is frozen, so the
cells fill 52.1% of the core after scan insertion.

The first layouts kept the placement's target density of 0.55 and did not
route clean. Runs route-3a to route-3d started from the same floorplan and
grid and changed only the RTL or the target density.

=========================== ============ ============ ============ ============
figure                      route-3a     route-3b     route-3c     route-3d
=========================== ============ ============ ============ ============
hold depth                  8            16           16           16
target density              0.55         0.55         0.50         0.52
setup after the clock       +51.2 ps     +30.3 ps     +3.4 ps      +53.0 ps
trees, SS
global route above what     9.3%         6.7%         6.6%         6.2%
detailed routing can fill
router markers, after       14 (three    38           0            0
the last call               calls)
setup after routing, SS     not reached  not reached  +29.3 ps     +73.4 ps
=========================== ============ ============ ============ ============

In route-3b four calls of the detailed router stopped at 150, 38, 38 and 38
markers. 27 of the 38 were M6 shorts, at the top of the band's east edge
(x 222.7 to 225.2 um, y 173 um, where the M7 band takes the tracks) and
along the west side of channel 3 (x 256.5 to 257.6 um, y 88 to 99 um, more
nets than tracks). The global router warned that 7% of the die asked for
more than detailed routing can fill and that a lower density helps. Route-3a
had 14 markers before its fourth call and was stopped during it.

A lower target density spreads the cells of the south strip and the
channel mouths, and the router closed at both 0.50 and 0.52. At 0.50 the
longer wires cost 50 ps of setup after the clock trees, so commit f307c8b
sets 0.52. A trial with every eighth pair of M6 straps widened under the
band, in place of every fourth, was stopped once route-3d had closed, and
is not recorded.

Run final-11 is the layout that the whole sign-off run full-12 built from a
clean clone of commit f3f3fac, equal in its stage figures to route-3d. Runs
full-13 and full-14 built it again from clean clones of commits 10f22cb and
989aad9, with the same stage figures and the same pictures byte for byte:

======================= ==================== ====================
figure                  final-10             final-11
======================= ==================== ====================
synthesis cells         86,342               91,668
after the clock trees   +56.4 ps setup,      +53.0 ps setup,
                        +10.0 ps hold        +10.0 ps hold
routed, SS setup        +91.4 ps             +73.4 ps
router markers          0                    0
ECO rounds              1, then 0            1, then 0
after the ECO           +91.0 ps setup at    +73.7 ps setup at
                        SS, +15.7 ps hold    SS, +15.5 ps hold
                        at FF                at FF
cells after the ECO     114,785, 52.27%      125,271, 55.10%
======================= ==================== ====================

The route stage took 284 s on seven threads, detailed routing included.

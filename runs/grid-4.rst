grid-4: the M6 straps over the macros under the band, three ways
===================================================================

Run grid-4 built the mended RTL of commit 796f0cf three times from the same
synthesis and floorplan, with ``make pdn place scan cts route`` in three
checkouts, each with its own build folder, and changed only how many pairs of
M6 supply straps over the macros are widened to 0.544 um:

- A: every other pair, the grid of run final-9 (commit 796f0cf as it stands,
  the route stage on eight threads);
- B: every fourth pair (the change of commit 64de139, the route stage on
  seven threads);
- C: none, every strap 0.288 um (trial change, not committed, the route stage
  on seven threads).

Each clock-tree database was first routed globally alone, with the report
that ``make gr-usage`` now runs (``flow/gr_usage.tcl``). The usage counts the
supply straps, so the same capacity holds in all three:

======================================== =========== =========== ===========
figure                                   A           B           C
======================================== =========== =========== ===========
placement drop, flow, VDD                1.33%       1.50%       1.72%
setup after the clock trees, SS          +48.8 ps    +56.4 ps    +39.5 ps
M6 over the macros under the band,       95%         89%         84%
x 160 to 230 um, y 90 to 175 um
M6 over the band north of the south      95%         89%         83%
strip, x 115 to 230 um
M6 in the south strip under the band     80%         80%         80%
M5 over the macros under the band        41%         41%         41%
global-route wire                        1,582,148   1,565,133   1,573,688
                                         um          um          um
======================================== =========== =========== ===========

On grid A the M6 boxes over banks 3 and 4 and channel 2 read 95% to 99%
from y 90 to 170 um, as on final-9; on grid B they read 88% to 94%.

The route stage then ran on each, global routing with repair, detailed
routing, fill and extraction:

======================================== =========== =========== ===========
figure                                   A           B           C
======================================== =========== =========== ===========
router markers                           0           0           0
setup, SS and FF, ``func``               -131.5 ps,  +91.4 ps,   +51.3 ps,
                                         +267.2 ps   +301.0 ps   +294.9 ps
hold, SS and FF                          +23.9 ps,   +14.8 ps,   +14.4 ps,
                                         +3.9 ps     +7.6 ps     +8.2 ps
slew misses                              16          0           9
capacitance misses                       1           0           0
cells                                    111,349     110,651     111,947
flow drop, VDD and VSS                   1.60%,      1.65%,      1.90%,
                                         1.57%       1.67%       1.90%
detailed route                           not kept    111 s       81 s
======================================== =========== =========== ===========

The router closed all three, where the first call of run final-9 stopped
at 87 markers after 57 minutes on grid A, with the same router version
(see the tools notes). Grid A's route stage took 4.5 minutes here in all. The
cause of that difference was not looked into. On grid A the worst path runs from bank 1's pipeline to the
poison gather at the east edge, across the band, with slews up to 157 ps; no
cause beyond that was sought, since grid B met setup by 91.4 ps with no slew
or capacitance miss. Grid C frees the most M6 but costs 0.25 points of drop
and left 9 slew misses. Grid B became commit 64de139, and the layout of the
whole sign-off (run final-10) is its repeat from a clean clone.

The ECO stage on grid B's routed layout ran one hold round and reached
+91.0 ps of setup at SS and +15.7 ps of hold at FF, with 114,785 cells and
no router marker.

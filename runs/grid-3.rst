grid-3 and final-5: a placement screen under the band
======================================================

Run grid-3 built the layout from synthesis with the scripts of commit
69292dc. The grid is that of grid-2 over the macros (M5 straps of
0.216 um, M6 at a pitch of 1.28 um with every other pair widened to 0.544 um
over the macros in the band and cut free of the narrow straps), while the
straps under the south strip stay 0.288 um wide. In their place the
placement holds the density over the middle 65 um of the band below the
macros to 40% while the cells are spread, and lifts that screen before
legalization. The crossbar and the banks' front ends then spread towards
the band edges:

============================================== ============= =============
cells                                          final-4       final-5
============================================== ============= =============
power of the cells under the band, south strip 28.1 mW       21.7 mW
power within 25 um of the worst point          8.3 mW        2.8 mW
power of all cells                             81.7 mW       86.8 mW
============================================== ============= =============

Global routing kept M6 in the band strip for signals:

.. code-block:: text

   band strip, x 115.0 to 229.9 um, y 1.4 to 88.8 um: M2 67%; M3 50%; M4 74%; M5 52%; M6 83%; M7 100%
   [INFO GRT-9011] Tightest area (115.1, 85.5) (117.4, 87.8) um: 118% of what detailed routing can fill; 8.3% of the die is above 100%.

The longer wires of the spread cells cost setup. The route stage ended at
+48.1 ps with hold at FF +4.0 ps, and the ECO of that commit, which acted on
hold alone, left setup there. The ECO of commit 2b2f8a7 repairs setup up
to 70 ps and hold up to 15 ps whenever either is short of 66 or 12 ps. Run
again on grid-3's routed layout it gave final-5:

.. code-block:: text

   eco: setup under 66.0 ps in 1 scenes, hold under 12.0 ps in 4, 6 slew and capacitance violations
   eco: wires of 138 nets taken up

The worst point of final-5 moved to x = 170 um, y = 86 um, in the middle of
the band just below the macro row, and the M6 run still carries four
fifths of it:

===================== ========= ========= =========
part of the grid      VDD, mV   VSS, mV   share
===================== ========= ========= =========
M1 and M2 rails       1.28      1.34      12%
M2 to M5 via stack    0.16      0.17      2%
M5 straps             0.77      0.74      7%
M6 straps             8.56      8.53      80%
M6 to M7 vias         0.08      0.08      1%
worst drop            10.72     10.73
===================== ========= ========= =========

The analysis script reads the layout afresh and gives 1.70%, against the
ECO stage's 1.63%. It read final-4 0.04 points above its ECO stage too.

Run full-7 rebuilt final-5 from a clean clone and signed it off. Its drop
with the workload's activity is 1.31% on ``VDD`` and 1.29% on ``VSS``, with
the worst points at banks 4 and 3 under the band (y = 130.7 um), against
1.61% and 1.66% on final-4.

==================================== ============== ==============
figure                               final-4        final-5
==================================== ============== ==============
flow drop, default toggle rate, VDD  2.52%          1.63%
flow drop, default toggle rate, VSS  2.51%          1.63%
sign-off drop, workload, VDD         1.61%          1.31%
sign-off drop, workload, VSS         1.66%          1.29%
flow power                           107 mW         113 mW
sign-off power                       85.5 mW        86.8 mW
flow setup, func SS                  +76.8 ps       +67.5 ps
sign-off setup, func SS              +72.6 ps       +83.2 ps
flow hold, FF                        +11.9 ps       +15.1 ps
sign-off hold, FF, both modes        +9.1 ps        +10.5 ps
router and sign-off DRC              0              0
wire length (sign-off)               1,079,200 um   1,184,163 um
cells                                105,015        110,865
utilization                          50.64%         51.28%
==================================== ============== ==============

The sign-off figures of final-4 are those of run full-6 and those of final-5
those of run full-7. The drop maps are ``runs/grid-3/ir_vdd.png`` and
``ir_vss.png`` against ``runs/final-4/``, on the same colour scale, and
those of final-5 are ``runs/final-5/ir_vdd.png`` and ``ir_vss.png``. Sign-off
reads setup 15.7 ps better than the flow on final-5, where it read 4.2 ps
worse on final-4, and hold at FF 4.6 ps worse, against 2.8 ps. The ECO's
targets of 66 and 12 ps were set from final-4's differences. Not checked:
the drop of grid-3's first ECO with the workload's activity, which no
sign-off run measured.

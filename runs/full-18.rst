full-18: whole sign-off of final-13 again, from commit 9b336dd
===============================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 9b336dd with an empty build folder, on a new machine. The commit
differs from that of run full-17 (3833523) only in the power tables'
classes, which the layout does not read. Every stage of the flow gave the
figures of final-13, and the ECO ended with setup at +70.6 ps, hold at FF at
+12.0 ps, 124,997 cells, 64 channel repeaters, no slew miss and no router
marker. The project's own checks passed with their fault runs: the
floorplan, the GDS (7 of 7), the scan shift, the four-state reset check and
the hand-off read-back (91 of 91). The sign-off command gave SIGNOFF PASS
with 28 checks passed, in 1 hour 52 minutes; its lines are in
``full-18/verdict.txt``.

The recorded ``runs/signoff.csv`` equals that of full-17 line for line, and
the layout picture and both drop maps equal the committed ones byte for
byte. The sign-off drop is 1.37% on ``VDD`` and 1.35% on ``VSS`` at bank 4's
SRAM, hold at SS, TT and FF is +23.3, +15.9 and +7.3 ps in both modes, and
the port skew 24.1 ps, as on full-17.

The same build folder served run power-3 and these reads of the final
layout:

=========================================== ==========================================
command                                     result
=========================================== ==========================================
``make port-skew``                          port registers from 14.5 ps before to
                                            40.2 ps after the ``clk`` mean at SS
hand-off model, inputs timed one by one     52 to 57 inputs a view; largest change
                                            0.44 ps, ``ring_in_valid`` setup at SS
hand-off read-back, largest differences     0.25 ps inputs, 0.76 ps outputs,
                                            0.18 ps minimum period of ``ring_clk``
=========================================== ==========================================

Run ci-15 ran beside it on the same machine.

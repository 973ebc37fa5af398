grid-1: wide M6 straps under the whole band
============================================

Run grid-1 built the layout from synthesis with trial K of run ir-1: M5
straps of 0.216 um, M6 straps of 0.288 um at a pitch of 1.28 um per net, and
over the band every strap under the south strip and every other pair over
the macros widened to 0.544 um by a second rectangle on the same centre
line. The scripts were those of commit 161b325 with that grid, never
committed.

The drop met its target, and the run failed on two other counts. Global
routing found no M6 track left in the south strip under the band and moved
its horizontal signals to M4 and M2:

.. code-block:: text

   band strip, x 115.0 to 229.9 um, y 1.4 to 88.8 um: M2 71%; M3 56%; M4 78%; M5 55%; M6 100%; M7 100%
   [INFO GRT-9011] Tightest area (151.6, 86.6) (153.9, 88.9) um: 119% of what detailed routing can fill; 6.8% of the die is above 100%.

The request buses from the tracker to the banks and the poison gather from
the banks to the east corner cross the band there. Setup fell to +8.1 ps at
the route stage and to -6.4 ps after the ECO, on a path from bank 2's poison
buffer count to ``u_poison.gather_record[18]`` whose wires ran on M4.

The router also left 800 markers, all of the kind Rect Only on the supply
nets, at the four corners of each wide rectangle, where it meets the narrow
strap:

.. code-block:: text

   violation type: Rect Only
   	srcs: net:VSS
   	bbox = (109.9040, 2.3040) - (109.9680, 2.3680) on Layer M6

The kit allows M6 only as rectangles, so grid-2 cuts the narrow strap free
of the wide one.

==================================== ============== ==============
figure                               final-4        grid-1
==================================== ============== ==============
flow drop, default toggle rate, VDD  2.52%          1.52%
flow drop, default toggle rate, VSS  2.51%          1.52%
drop with the workload's activity    1.61%, 1.66%   not measured
flow power                           107 mW         110 mW
setup, func SS, after the ECO        +76.8 ps       -6.4 ps
hold, func FF, after the ECO         +11.9 ps       +10.5 ps
router DRC                           0              800
cells                                105,015        104,334
wire length                          not kept       not kept
==================================== ============== ==============

The drop maps of final-4 are ``runs/final-4/ir_vdd.png`` and ``ir_vss.png``,
and those of grid-1 ``runs/grid-1/ir_vdd.png`` and ``ir_vss.png``, all on one
colour scale, red at 18.9 mV. The worst point of grid-1 (9.7 mV) lies at
x = 173 um, y = 49 um. No sign-off run was made on grid-1.

grid-2: every other pair widened under the band
================================================

Run grid-2 kept the grid of grid-1 but widened only every other pair of M6
straps, under the south strip as over the macros, and cut the narrow strap
0.2 um short of each end of a wide rectangle, with the vias over the cuts
removed. The narrow pairs between the wide ones leave M6 tracks in the band.
The scripts were those of commit 161b325 with that grid, never committed.

The Rect Only markers were gone: a check of the placed layout's supply
shapes by the router found none, where the same check on grid-1's layout
found its 800. Global routing still found the south strip's M6 nearly full:

.. code-block:: text

   band strip, x 115.0 to 229.9 um, y 1.4 to 88.8 um: M2 72%; M3 57%; M4 79%; M5 56%; M6 96%; M7 100%

On the global routes the repair found setup at -59.8 ps on the poison
gather, and the route stage ended at +12.6 ps with hold at FF +5.3 ps and no
DRC marker. The ECO's repair then needed new wires that its router could not
fit: 27 markers were left after ten rounds (16 shorts, 5 end-of-line
keep-outs, 2 end-of-line spacings, 2 cut spacings, a corner spacing and a
minimum area), and extraction refused the layout:

.. code-block:: text

   [WARNING DRT-9910] 27 violations are left after 10 rounds; this call does not close the route.
   [ERROR RCX-0577] 28 faults of the layout; no parasitics are kept.

==================================== ============== ======================
figure                               final-4        grid-2, route stage
==================================== ============== ======================
flow drop, default toggle rate, VDD  2.52%          1.87%
flow drop, default toggle rate, VSS  2.51%          1.86%
drop with the workload's activity    1.61%, 1.66%   not measured
flow power                           107 mW         129 mW
setup, func SS                       +76.8 ps       +12.6 ps
hold, func FF                        +11.9 ps       +5.3 ps
router DRC                           0              0, and 27 after the ECO
cells                                105,015        102,659
router wire length                   not kept       1,087,836 um
==================================== ============== ======================

The final-4 figures are after its ECO, and grid-2's are of the route stage,
since its ECO failed. The route stage's power is before the ECO's
repair and reads higher than after it on every run. The drop maps are
``runs/grid-2/ir_vdd.png`` and ``ir_vss.png``, from the route stage, with the
worst point (11.8 mV) at x = 173 um, y = 48 um. Widening the straps under
the south strip at all was then dropped, and grid-3 lowered the current under
the band instead.

final-10: the layout of the mended RTL, routed clean
====================================================

Run final-10 is the layout that the whole sign-off run full-11 built with
``make signoff`` from a clean clone of commit 5deb9da and an empty build
folder. It holds the whole mended RTL (*Design review*, D1 to D4, commit
a646078 included) and the grid of commit 64de139, which widens every fourth
pair of M6 straps over the macros under the M7 band instead of every other
pair (run grid-4). Its route equals that of grid-4's trial B: the routed DEF
of the route stage is the same byte for byte.

======================= ==================== ====================
figure                  final-9              final-10
======================= ==================== ====================
synthesis cells         86,256 in all        86,342 in all (86,332
                                             and the 10 SRAMs)
synthesis worst slack   -87.7 ps             -71.9 ps
placement WNS, hold     -13.3 ps, -7.8 ps    +65.2 ps, -7.6 ps
SLVT after placement    3.8%                 3.4%
flow drop after place   1.44% VDD, 1.50% VSS 1.50% on each rail
after the clock trees   +39.0 ps setup,      +56.4 ps setup,
                        +10.0 ps hold        +10.0 ps hold
cells after the trees   106,781              106,015
global route            0 overflow,          0 overflow,
                        1,625,089 um         1,565,133 um
router markers          87, then 71          0
routed, SS setup        not reached          +91.4 ps
ECO rounds              not reached          1, then 0
after the ECO           not reached          +91.0 ps setup at SS,
                                             +15.7 ps hold at FF
cells after the ECO     not reached          114,785, 52.27% of the
                                             core
flow drop after the ECO not reached          1.66% VDD, 1.67% VSS
======================= ==================== ====================

The first ECO round found hold under its 12 ps target at FF (+7.6 ps on
the routed layout) and added 4,114 hold cells; the second round found
nothing to repair and kept the layout. The hold cells number 14,298: 6,148
from the clock-tree stage, 4,036 from routing and 4,114 from the ECO.

Global routing left M6 over the macros under the band 88% to 94% used
from y 90 to 170 um, where the old grid read 95% to 99% (run grid-4a). At the mouths of the
two channels under the band M6 reads 88%, against 91% and 92% on final-9:

.. code-block:: text

   channel 1, x 117.7 to 153.0 um, 10 um either side of y 88.8 um: M2 66%; M3 72%; M4 70%; M5 69%; M6 88%; M7 100%
   channel 2, x 187.6 to 222.9 um, 10 um either side of y 88.8 um: M2 67%; M3 75%; M4 69%; M5 72%; M6 88%; M7 100%

Detailed routing went from 30,386 markers to none in 111 s on seven
threads, and the further calls of ``flow/route_close.tcl`` were not needed.
The stages took 24 s (placement), 16 s (scan), 88 s (clock trees), 219 s
(route) and 68 s and 32 s (the two ECO rounds).

The GDS has SHA-256 ``4f0f593c7b9846d5`` and the DEF ``a74235d5722cefa3``
(first 16 digits). ``layout.png``, ``ir_vdd.png`` and ``ir_vss.png`` in
``runs/`` are this layout's; those of final-8 moved to ``final-8/``.

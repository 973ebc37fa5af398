final-4: routed layout after the port priorities
================================================

The RTL of commit 751ba0a carries the port priorities of review R7 and the
tracker contest rule of R8. Synthesis gives 81,317 instances and 23,400
flops, against 81,480 and 23,383 for the RTL of 930e108 that the outline was
frozen from. The outline, floorplan, grid and scripts are unchanged apart
from two points, so the layout was built again from synthesis in the frozen
outline.

Hold is now repaired with 10 ps of margin after the clock trees and on the
global routes, and the ECO stage repairs again whenever a corner is under
8 ps, where it used to act only below zero. Sign-off read hold at FF 0.8 ps
worse than the flow in full-3, and flat timing at the top reads it a few
picoseconds worse again, so the block keeps the margin for both.

The first attempt stopped at the end of the route stage:

.. code-block:: text

   Error: route.tcl, 106 scan chains: an odd number of inverters after
   u_bank\[6\].u_pipe.u_walker.count\[3\]$_DFF_P_ in chain 4

The chain was sound. The flop's QN drives an inverter that synthesis placed
for the walker's logic, and the next flop's SI hangs behind a second
inverter that repair added. Repair had sized the first inverter from INVx2 to
CKINVDCx20, which the chain walk did not count as an inverter. The walk now
counts clock inverters too (commit 53c6025), and the layout routed.

=================== ============== ============== ==============
figure              final-2        final-3        final-4
=================== ============== ============== ==============
RTL                 930e108        2b40a7e        751ba0a
cells               101,523        103,235        105,015
utilization         50.21%         50.38%         50.64%
setup, func SS      +82.9 ps       +93.4 ps       +76.8 ps
hold, func FF       +6.9 ps        +11.9 ps       +11.9 ps
hold, func SS       +22.3 ps       +23.8 ps       +28.7 ps
ECO rounds          1              1              1
router DRC          0              0              0
flow's drop, VDD    2.33% (0.7 V)  2.68%          2.52%
flow's power        121 mW         110 mW         107 mW
=================== ============== ============== ==============

Final-3 is the layout that run full-4 built from a clean clone of commit
2b40a7e, before R8. The project's floorplan, GDS and scan checks pass on
final-4. No sign-off run has been made on final-4. The flow's drops are at
the default toggle rate, as shares of 0.63 V from final-3 on.

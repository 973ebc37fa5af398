power-3: why the flow's drop rose from final-11 to final-13
===========================================================

The flow's drop at the default toggle rate rose from 1.65% on final-11 to
2.06% on final-13, and its power from 132 mW to 150 mW, while the sign-off
power with the ``workload`` run's activity moved only from 73.2 mW to
73.7 mW (runs full-14 and full-17). ``make power-activity`` (commit 0c30fb7)
reports the timer's power at SS on a stage's layout three times: with the
default activity propagated through the logic, as the flow's drop analysis
uses it, with ``scan_en`` held low (``flow/ir_scan_held.tcl``), and with an
activity of 0.1 on every net. Final-13 is the layout of run full-18 (commit
9b336dd). Final-11 was built again from a clean clone of commit 989aad9 to
the ECO stage, with the same stage figures as before (setup +73.7 ps,
125,271 cells, 132.0 mW, 1.65% on each rail), and the two scripts of commit
94fab1d were run on it.

========== ================ ================ ================ ================
stage      propagated       ``scan_en`` low  0.1 on each net  SRAM input
           final-11, -13    final-11, -13    final-11, -13    activity, -11, -13
========== ================ ================ ================ ================
placement  100.0, 101.0 mW  28.8, 28.1 mW    67.5, 67.6 mW    0.64, 0.65
scan       93.3, 110.0 mW   28.9, 28.2 mW    67.9, 68.0 mW    0.53, 0.79
clock tree 103.0, 122.0 mW  33.1, 32.2 mW    88.1, 90.7 mW    0.53, 0.80
route      109.0, 131.0 mW  33.8, 33.4 mW    90.6, 94.1 mW    0.53, 0.80
ECO        109.0, 131.0 mW  33.8, 33.4 mW    90.8, 94.1 mW    0.53, 0.80
========== ================ ================ ================ ================

The SRAM input activity is the propagated mean over the SRAMs' data, address
and control pins, in transitions a cycle.

The two layouts agree at placement and part at scan stitching. The power
analysis does not follow the case analysis that holds ``scan_en`` low in the
``func`` mode, so it gives ``scan_en`` the default activity with a duty of
one half. Half of the time every clock gate is then open by its test enable,
and every scan flop loads from its chain neighbour instead of its data input.
The chains are stitched by location, so each placement mixes other
activities along them, and the propagated activity at the SRAM inputs went
from 0.53 to 0.80 transitions a cycle. With ``scan_en`` held low the two
layouts agree within 1 mW at every stage, and with 0.1 on each net final-13
draws 3.3 mW more, 2.5 mW of it in the clock tree.

With ``scan_en`` held low, ``make ir-causes IR_TRIAL=flow/ir_scan_held.tcl``
reads the drop of final-13 at 7.35 mV on ``VDD`` and 7.23 mV on ``VSS``
(1.17% and 1.15% of 0.63 V), against 13.00 mV and 12.90 mV as the flow
reads it, and that of final-11 at 7.02 mV and 6.92 mV (1.11% and 1.10%).
The worst point is then at bank 4's SRAM under the band, and the M6 straps
carry 85% of it. The standard cells draw 14.5 mW in that analysis, less than
the 16.6 mW of the ``workload`` activity, so the sign-off drop of 1.37% and
1.35% stays the larger of the two.

Not changed: the flow's stage figures still give ``scan_en`` the default
activity, so that they compare with those of earlier layouts. Changing them
reruns the route and ECO stages of the signed-off layout.

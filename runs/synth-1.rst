synth-1: first synthesis at full size
=====================================

The first synthesis of the whole RTL was run with ``TRACKER_ENTRIES`` = 48,
the value the plan started from. An earlier draft of the RTL gave 103,534
instances and 26,252 registers. The RTL of commit 715472e gave 81,760
instances, 24,455 flops and 13,294 um2 of cell area, against the 48,000
instances that the specification planned. Synthesis also missed the clock by
107 ps on its own estimate of the layout.

From the unit report of commit 715472e:

.. code-block:: text

   unit              instances    flops    gates     slvt     area_um2  macros
   u_bank[0]              4807     1793       20       34        843.6       1
   u_tracker             27845     7232      152      566       4430.3       0
   total                 81760    24455      348     1492      13294.1      10

Cause
-----

The tracker is the only unit whose size is a parameter. To find its share, one
frozen copy of that RTL was synthesized at five depths:

=============== ========= ======= ================
tracker entries instances flops   tracker instances
=============== ========= ======= ================
32              71,496    22,199  18,541
40              76,722    23,327  23,086
48              81,760    24,455  27,845
56              88,124    25,583  33,122
64              91,832    26,711  37,122
=============== ========= ======= ================

Each entry costs about 630 instances and 141 flops. The units other than the
tracker come to about 54,000 instances on their own, so no depth in the range
of 32 to 64 reaches the planned 48,000. The flops explain most of the
difference. The plan counted 14,000, and the design has 22,279 at 32 entries.
Each bank channel holds about 1,780 flops, about 700 in its eight-entry queue
and about 1,075 in its pipeline, which carries each request through three
stages and holds the output, tracker result and poison buffers. The tracker
holds 4,978 at 32 entries.

Decision
--------

``TRACKER_ENTRIES`` is 32, the end of the range nearest the planned size, and
the specification's planned size is corrected to the synthesized count. The
outline is sized from the synthesized netlist, as the specification requires
in any case.

At 32 entries the testbench then found a read that ran on a set held open,
and the synthesis estimate missed the clock by 23 ps. Commit 08268d4 decides
every ingress flit in the cycle after its accept, judges the tracker's owner
loss when a result is staged and lets the update stage compare the requester
and the other sharers beside the tag compare. The result is run synth-2.

========================== ============================= =============================
figure                     synth-1 (715472e, 48 entries) synth-2 (08268d4, 32 entries)
========================== ============================= =============================
instances without macros   81,760                        72,266
flops                      24,455                        22,279
clock gates                348                           311
cell area (um2)            13,294.1                      11,895.4
area with macros (um2)     25,677.6                      24,278.8
SLVT share                 1.8%                          2.7%
estimated setup slack      -107 ps                       +55 ps
========================== ============================= =============================

The synthesis slack is the synthesizer's estimate of the layout. At 32 entries
before the fixes it was -23 ps.

final-2: routed layout of the fixed RTL
=======================================

This run took the RTL of commit 930e108, with the fixes of the second plan
review, through the whole flow on the outline of commit b161ad6, derived
again at 47% from its netlist. The layout scripts are unchanged since commit
f9fcbb5 but for the outline and the drop map. The release run full-3 built
the same layout from a clean clone: its DEF has the same checksum.

Its picture is ``runs/layout.png`` as committed in 34c5707. That file now
shows a later layout.

Floorplan
---------

.. code-block:: text

   outline: 81480 cells, 23383 flops at 0.3645 um2, 0 latches, 10 macros
   outline: cells 14785.7 um2, macros 12640.3 um2, about 6348 taps 185.1 um2
   outline: core 342.792 x 171.450 um, 635 rows, utilization 46.98 %
   floorplan: M7 band 114.992 to 229.936 um, tracks 1797 to 3592 of 5390
   floorplan: core 342.792 x 171.450 um, west band 30.02 um, channels 35.32 um, east strip 16.54 um

Stages
------

Slacks in ps for the ``func`` mode, from the flow's own reports. Placement is
timed at SS alone with ideal clocks.

============ ========= ========= ========= ========= ======== ============ ======
stage        setup SS  setup FF  hold SS   hold FF   cells    cell area    use
============ ========= ========= ========= ========= ======== ============ ======
placement    +2.6                -7.9                88,490
clock trees  +63.3     +270.9    +13.6     +6.4      97,238   16,352.7     49.70%
routing      +82.8     +310.7    +7.1      +1.2      100,996  16,624.9     50.16%
ECO          +82.9     +294.6    +22.3     +6.9      101,523  16,655.6     50.21%
============ ========= ========= ========= ========= ======== ============ ======

Global routing had no overflow and the router left no DRC violation. The
nine scan chains hold 2,835 or 2,836 flops on ``clk`` and 699 on
``ring_clk``, and ``scan_en`` reaches them through 528 buffers, 21 deep.
SLVT cells are 3.3% of the placed instances. The flow's static drop estimate
is 12.6 mV on each rail (the analysis takes a 0.7 V supply, so its 1.81% is of
0.7 V; of the slow corner's 0.63 V it is 2.0%). The sign-off figure at the
workload's activity is in run full-3.

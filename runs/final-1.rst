final-1: routed layout of the frozen RTL
========================================

This run took the netlist of commit 08268d4 (run synth-2) through the whole
flow with the layout scripts of commit 09c75f1. Its layout is the one that
the sign-off run full-1 checked.

Its picture is ``runs/layout.png`` as committed in 575cb8d. That file now
shows a later layout.

Floorplan
---------

The outline comes from the frozen netlist, with every flop counted at the
area of its scan twin:

.. code-block:: text

   outline: 72266 cells, 22279 flops at 0.3645 um2, 0 latches, 10 macros
   outline: cells 13518.7 um2, macros 12640.3 um2, about 6200 taps 180.8 um2
   outline: core 334.800 x 167.400 um, 620 rows, utilization 47.00 %
   floorplan: M7 band 112.304 to 224.624 um, tracks 1755 to 3509 of 5265
   floorplan: core 334.800 x 167.400 um, west band 30.02 um, channels 33.37 um, east strip 16.33 um

The floorplan check passed 18 of 18 items on the placed design, among them:

.. code-block:: text

   PASS utilization: 47.05 % at the floorplan with scan flops and taps (target 47 %), 48.05 % placed
   PASS channels: channel widths 33.39 33.39 33.39 33.39 um
   PASS m7_band: blockage 112.304 to 224.624 um over M7 tracks 1755 to 3509 of 5265, 0 shapes in it
   PASS south_order: 314 south pins, first difference at none

Stages
------

================ ========= ========= ========= ========= ======== ============
stage            setup SS  setup FF  hold SS   hold FF   cells    cell area
================ ========= ========= ========= ========= ======== ============
placement        +129.1    not timed -8.2      not timed 78,018   not reported
scan             +105.1    +267.2    +12.2     -8.9      78,568   14,115.1
clock trees      +85.9     +288.8    +14.5     +6.1      84,647   14,805.1
route            +70.2     +317.5    +8.5      -1.4      87,770   15,017.2
ECO              +70.2     +317.5    +14.7     +8.2      87,939   15,026.8
================ ========= ========= ========= ========= ======== ============

Slacks are in ps for the ``func`` mode, the worst of both clocks, and cell
areas in um2 without the macros. Placement is timed at SS alone, and the
placement and scan stages with ideal clocks, so hold is repaired only after
the clock trees. After the ECO stage the shift mode met setup by +815.0 ps at
SS and +902.0 ps at FF, and its hold equals the ``func`` figures. TNS is 0 in
every mode and corner after the ECO stage.

The routed design missed hold at FF by 1.4 ps on two endpoints, one of them a
write-data pin of a poison SRAM. The ECO stage ran one round, found hold
missed in the two FF scenes and nothing else, and added 169 hold buffers:

.. code-block:: text

   eco: setup missed in 0 scenes, hold in 2, 0 slew and capacitance violations

After it there were no router markers and no antenna, slew, capacitance or
fanout violations. The worst setup paths at SS run from a bank's poison
buffer into the poison queue (+70.2 ps) and from the tracker's snoop buffer
into a response port register of the crossbar (+79.9 ps).

Clock trees
-----------

================== ============================ ====== ===================
clock, corner      insertion (ps)               skew   port-register skew
================== ============================ ====== ===================
``clk``, SS        318.6 mean, 309.1 to 329.0   19.9   8.9
``clk``, FF        188.7 mean, 181.1 to 199.2   18.1   9.9
``ring_clk``, SS   210.9 mean, 209.8 to 213.0   3.1    2.1
``ring_clk``, FF   124.2 mean, 122.5 to 128.5   5.9    4.2
================== ============================ ====== ===================

The SRAM clock pins arrive within 10.4 ps of the register mean at SS. These
figures are taken after the clock-tree stage with placement parasitics.

Scan
----

Eight chains on ``clk`` hold 2,698 or 2,697 flops each and the chain on
``ring_clk`` holds 699. ``scan_en`` drives a tree of 502 buffers, 21 levels
deep.

IR drop
-------

The flow's own estimate after the ECO stage, at SS with the specification's
SRAM powers and a default toggle rate, is 2.33% on VDD and 2.34% on VSS at
121 mW (14.7 mV worst, 2.2 mV mean). The worst drop lies in the middle of the
reserved band, over the south strip.

The drop map is ``runs/ir_vss.png`` as committed in 575cb8d.

Own checks
----------

============================= =================================================================
check                         result
============================= =================================================================
floorplan check               18 of 18
GDS check                     7 of 7, no shape on M8, M9 or in the M7 band
scan shift                    9 of 9 chains return their data after their length
four-state reset              19 of 19, every checked output known from the third edge of reset
============================= =================================================================

The GDS check ran on the GDS merged again with the fix of commit dfeacbf.
Each check was seen to fail on its damaged input. The scan shift failed on a
swapped and on a cut chain of this netlist, each on that chain alone, and the
four-state check failed on ``rsp0_valid`` and ``rsp1_valid`` when the reset
of the response valid registers was removed. The
floorplan check failed on a rotated macro and on swapped pins in run ci-1, on
the placement of the same netlist. The GDS check last failed on its copy with
one M7 shape in the band on the layout of run route-1, and was not run on a
damaged copy of this GDS.

What was not checked
--------------------

The flow's electrical check holds ``scan_en`` constant by case analysis in
both modes, so it did not judge the slew on the ``scan_en`` nets. The
sign-off run full-1 found 76 scan enable pins over the slew limit on this
layout.

place-1: first floorplan and static IR drop
===========================================

The first floorplan, power grid and placement (commit 3298a0b) ran on the
earliest 48-entry draft of the RTL, 103,534 instances and 26,252 flops, in a
core of about 362 x 181 um. The floorplan check passed every item:

.. code-block:: text

   PASS outline: core 362.178 x 181.170 um, aspect 1.999
   PASS utilization: 47.00 % at the floorplan with scan flops and taps (target 47 %), 48.38 % placed

Placement met the clock with +9.2 ps. The static drop at the slow corner,
with a default toggle rate of 0.1 and the specification's SRAM powers, missed
the limit of 3% on both rails:

.. code-block:: text

   Total power      : 1.30e-01 W
   Worstcase IR drop: 1.93e-02 V
   Percentage drop  : 3.07 %        (VDD)
   Worstcase IR drop: 2.02e-02 V
   Percentage drop  : 3.20 %        (VSS)

Cause
-----

The SRAMs alone gave 1.41%, so the rest came from the standard cells. Logic
placed under the reserved M7 band draws its current along up to 60 um of M6
to the nearest M7 strap, because the band holds no M7 at all.

Fix
---

The grid of 3298a0b already carried M5 straps at 1.8 um and M6 straps of
0.288 um at 1.5 um per net. The drop fell with the smaller netlist of run
synth-1 and with M6 straps at 1.2 um per net, which route-1 brought in.

========================================= ================ ===================
run                                       VDD / VSS drop   power (estimate)
========================================= ================ ===================
place-1, placed, M6 at 1.5 um             3.07% / 3.20%    130 mW
route-1, routed, M6 at 1.2 um             1.91% / 1.95%    107 mW
final-1, placed                           2.07% / 2.04%    105 mW
final-1, routed, after the ECO stage      2.33% / 2.34%    121 mW
========================================= ================ ===================

Keep-outs at the channel mouths were also tried on this floorplan, to leave
more tracks to the buses that turn north into the channels. They cost 29 ps of
setup slack and raised the global-route overflow from 1 to 56 tracks, so they
were not kept.

What was not checked
--------------------

These drops are the flow's own estimate with a uniform toggle rate. The
sign-off power and IR checks, which take their activity from the ``workload``
run, were not run on this layout.

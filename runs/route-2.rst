route-2: poison SRAMs 1.08 um apart
===================================

This run took the 32-entry netlist of commit 08268d4 (run synth-2) through the
layout of commit 008f1dc, in which the two poison SRAMs stand one back gap
(1.08 um) apart to clear the marker of run route-1. Placement, scan and the
clock trees passed:

.. code-block:: text

   wns_ps 128.0
   cells 78061
   slvt_pct 1.3
   ir_drop_vdd_pct 2.12
   ir_drop_vss_pct 2.11
   chain_lengths 2698,2697,2698,2697,2698,2697,2698,2697,699

Detailed routing then stopped, because the router found no access point on
139 pins of the lower poison SRAM, every signal pin of that macro.

Cause
-----

The M4 pins of a macro lie on M4 tracks only when the macro stands a whole
number of M4 pitches from the track grid. The upper SRAM stands flush with the core's top edge, which the floorplan puts on
a 2.16 um step so that its pins fall on M4 tracks. The M4 pitch is 0.048 um
and the row height 0.27 um, and 1.08 um is a multiple of the rows but not of
the M4 pitch (22.5 tracks), so the lower SRAM's pins fell halfway between
tracks.

Fix
---

The SRAMs stand 2.16 um apart, the least common multiple of the row height and
the M4 pitch (commit 09c75f1). The floorplan check allows a gap of up to
2.5 um between the stacked SRAMs. Run final-1 routed with this gap and no
marker.

==================== ================ ================ ===============
gap                  run              pins on tracks   router markers
==================== ================ ================ ===============
0 (flush)            route-1          both SRAMs       1 (M4 spacing)
1.08 um              route-2          upper SRAM only  stopped, 139 pins without access
2.16 um              final-1          both SRAMs       0
==================== ================ ================ ===============

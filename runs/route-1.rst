route-1: first routed layout
============================

The first run through scan stitching, clock trees, routing and the ECO stage
took the 48-entry netlist of commit 715472e (81,760 instances, 24,455 flops)
with the layout scripts of commit 008f1dc, the poison SRAMs still stacked
flush. It met setup and hold at both corners in both modes, with no overflow
and one router marker. The ECO stage found nothing to repair.

.. code-block:: text

   stage route
   setup_wns_func_ss_ps 97.0
   hold_wns_func_ss_ps 19.8
   setup_wns_func_ff_ps 306.6
   hold_wns_func_ff_ps 3.7
   setup_wns_shift_ss_ps 755.5
   cells 100658
   cell_area_um2 16824.5
   overflow 0
   drc 1
   ir_drop_vdd_pct 1.91
   ir_drop_vss_pct 1.95
   power_mw 107.0

Router marker
-------------

The one marker was an M4 spacing error at (329.03, 132.96) um, where the two
poison SRAMs met. The ``rd_out[0]`` pin of the upper SRAM lay 0.048 um from the
M4 obstruction of the lower one, closer than the M4 spacing allows. The SRAMs
were stood apart, which run route-2 tried first.

Power grid
----------

The M6 straps went from 1.5 um to 1.2 um per net at 0.288 um width. This took
the drop from 2.2% to 1.9% (commit 008f1dc). Straps of 0.54 um were measured
worse, because the kit's via rules give bar vias from M6 to M5 and M7 for
0.288 um straps only.

Clock tree and scan order
-------------------------

The first clock tree hung the SRAM clock pins on the register tree, and the
chains were stitched by location alone. The SRAMs were clocked about 100 ps
later than the flops around them, hold at the SRAM data pins missed by
144 ps, and hold repair added about 18,800 cells. Two changes followed:

* The SRAM clock pins stay on the net that the tree builder balances, where
  they came within 9 ps of the register mean at SS.
* The chains are ordered in strips, with the flops behind one clock gate kept
  together, so neighbours in a chain share most of their clock path.

Hold repair then came to about 5,100 cells (commit 008f1dc).

=============================== ============== ==============
item                            before         after
=============================== ============== ==============
drop, VDD / VSS, routed         about 2.2%     1.91% / 1.95%
SRAM clock offset at SS         about 100 ps   8.9 ps
hold repair cells               about 18,800   about 5,100
router markers                  1              0 (final-1)
=============================== ============== ==============

What was not checked
--------------------

The sign-off command was not run on this layout. The GDS check passed it
(7 of 7), and the same check failed, as it must, on a copy with one M7 shape
in the band.

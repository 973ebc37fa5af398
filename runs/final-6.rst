final-6: the SRAM clock gates, and an ECO that did not close
============================================================

Run final-6 built the layout from synthesis with the SRAM clock gates of
commit fb7dafe and the scripts of commit aecae37 (the ECO repairs input
ports against -12 ps). It failed at the ECO, and three attempts to mend it
followed, of which the last was kept.

Synthesis
---------

The ten new clock gates changed the synthesized netlist well beyond
themselves. The synthesizer's own estimate of the worst slack fell from
-22.3 ps to -109.2 ps, on a path from a tracker entry's bank field through
bank 2's arbitration to ``s1_request``, and the netlist grew by 790 cells:

==================== =============== ===============
synthesis            commit 751ba0a  commit fb7dafe
==================== =============== ===============
cells                81,327          82,117
clock gates          344             354
worst slack (est.)   -22.3 ps        -109.2 ps
total negative slack -113 ps         -7,860 ps
==================== =============== ===============

Placement repaired the difference (setup +43.8 ps after the clock trees,
against +60.7 ps on final-5), but the layout was more crowded. Global
routing reached 126% in its tightest area (118% on final-5), with 10.5% of
the die above 100% (8.3%) and 1,517,252 um of wire (1,453,306 um), and
detailed routing took 35 minutes against 8 to reach no violation.

The ECO
-------

After routing, setup was +22.9 ps and hold at FF +4.5 ps. The ECO mended
setup with 38 resized cells and hold with 4,259 hold cells, but its router
left 8 violations, all at the edges of the M7 band just below the macro
row (x = 114 to 118 um and 222 to 223 um, y = 84 to 97 um):

.. code-block:: text

   [WARNING DRT-9910] 8 violations are left after 14 rounds; this call does not close the route.
   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

Attempts
--------

1. The nets in the violations were taken up and routed again on the ECO's
   database (a trial script). The first round ended at 15 violations and
   the second at 71, so the idea was dropped.
2. The route stage repaired hold to 20 ps instead of 10 ps, so that the ECO
   would have little left to add. It inserted 18,578 hold cells on 15,693
   endpoints before detailed routing, four times the ECO's number, and the
   run was stopped there.
3. Of the ECO's hold cells on final-5, 3,690 of 4,303 padded scan inputs,
   and run power-1 traced the bulk of the scan hold cells to hops between
   flops on different leaf nets of the clock tree. Commit 0cc8fdf ordered
   each chain by leaf net once the tree was built. On the placed layout of
   final-6 the hops between leaf nets fell from 8,820 to 3,443, and the
   clock-tree stage's hold cells from 6,692 to 4,552, but the scan nets
   grew from 248,563 um to 329,226 um of half-perimeter, and global routing
   overflowed (156% in its tightest area, 25.6% of the die above 100%).
   Ordering by leaf net only inside the chain's 20 um tiles kept the
   wires short (208,161 um) but left the hold cells as they were (6,673),
   so the hold cells follow the short scan wires more than the leaf nets.
   The reorder was taken out again.
4. The cells that the placement screen under the middle of the band moves
   out had gathered at the band's edges, below the mouths of the two
   channels under the band, and both the tightest global-routing area of
   final-5 and the ECO's shorts on final-6 lay there. A second screen over
   each 25 um edge strip below the macros was tried at two densities, and
   judged at global routing:

   ==================== ============== ============== ==============
   global routing       final-6        edge screens   edge screens
                        (none)         at 45%         at 50%
   ==================== ============== ============== ==============
   tightest area        126%           134%           118%
   die above 100%       10.5%          9.1%           5.7%
   wire length          1,517,252 um   1,578,969 um   1,509,716 um
   ==================== ============== ============== ==============

   The 45% screens moved the tightest area into channel 3 and were
   stopped. The 50% screens are kept (run final-7).

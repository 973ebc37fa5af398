gds-1: SRAM cells left empty in the GDS
=======================================

Run full-3 left rule M4.S.2 open with 130 markers in its sampled windows. All
of them lay inside the SRAMs, between each macro's M4 signal pin and the M4
supply stripe of the same track, which the kit's abstracts of
fakeram_256x128 and fakeram_256x64 put 24 nm apart where the deck asks
40 nm. They were in the GDS because the merge drew the abstracts' pin and
supply shapes into the SRAM cells as if they were layout. The kit ships no
layout for these macros.

The merge now writes each SRAM as an empty cell under its own name, which
integration fills from the memory maker's layout, as a chip's GDS carries a
purchased macro. The sign-off command takes a kit macro with no layout as a
black box, draws its LEF pins itself and judges the block's metal against
them. The project's GDS check now requires exactly the two SRAM cells to be
empty, and its fault run puts one M4 shape into fakeram_256x128 and sees the
check fail on ``cells`` as well as on the reserved band.

The layout is that of run final-2, built again from commit ae6e8aa in this
run (setup +82.9 ps and hold +6.9 ps at the ECO stage, the same as final-2).
``signoff run signoff/prs_slice.toml --only drc,lvs,routing -j 4`` then gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 421 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   PASS  routing      6 of 6 items passed, 1519 s
   FAIL  drc          3 of 4 items passed, 2659 s
           fail pending/rule/M4.S.2: nothing fails under the pending row prs_slice:drc:rule/M4.S.2: remove the row
           note: the deck ran on 126 of the die's 630 windows; --seed draws others

=================== ===================== =====================
item                full-3 (drawn SRAMs)  gds-1 (empty SRAMs)
=================== ===================== =====================
M4.S.2 markers      130                   0 judged
drc_violations      130                   0
lvs                 pass                  pass, SRAMs as black boxes
routing             pass                  pass
=================== ===================== =====================

The only failure was the pending row, which had nothing left to hold, and it
was removed. No marker remained in the block's own wires at the SRAM pin
edges, so the router's pin access was not changed. The deck ran on the same
126 of 630 windows as full-3; other windows were not drawn.

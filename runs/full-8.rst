full-8: whole sign-off of final-7 from a clean clone
=====================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit c93bcb0 with an empty build folder. Make built the layout of run
final-7 byte for byte (GDS SHA-256 ``149ffa3def6ecae8``) and the hand-off
views, and the project's own checks passed, each with its fault run
(floorplan, GDS, scan shift, four-state reset, and the hand-off read-back
with 91 items and 14 damaged views). The sign-off command then failed one
item, which run final-8 mends. Its lines are in ``full-8/verdict.txt``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[4]
   SIGNOFF FAIL prs_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` was not committed, since the layout of final-8
takes the place of final-7. The other checks give the figures of final-7:

============ ========================================================================
check        figures
============ ========================================================================
size         82,117 cells synthesized, within the locked ceiling
bench        16 of 16 items, the 12 runs with the extra ``r7_port_share`` run
coverage     lines 99.9%, branches 99.5%, by the design's own bench alone
mutants      29 of 30 and 18 of 20 caught by the design's own bench alone;
             survivors 12, 95 and 97, as on release 1.1
equiv, rtl   pass; 14 of 71,737 compare points rest on random cycles, as on 1.1
gatesim      24 of 24, on the synthesized and the final netlist
drc, lvs     0 judged markers in 126 of 630 windows, SRAMs as black boxes
slack        setup +80.0 ps at SS, +218.0 ps at TT, +281.0 ps at FF; hold +27.7 ps
             at SS, +19.1 ps at TT, +11.3 ps at FF; shift setup +684.5 ps at SS
power        71.3 mW at SS with the workload's activity
ir           1.14% on VDD, 1.12% on VSS
routing      pass; 1,259,700 um of signal wire
goals        5 of 5, power 71.3 mW against at most 82.5 mW, standard cells 14.4 mW
electrical   fails: ``ring_in_data[4]`` reaches logic with no buffer
============ ========================================================================

Run ci-8 ran ``.ci/run`` on a clean clone of the same commit beside it: 7 of
7 steps passed in 593 s.

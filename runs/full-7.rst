full-7: whole sign-off of the new grid from a clean clone
=========================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 2b2f8a7 with an empty build folder, and ended in SIGNOFF PASS. Make
built the layout of run final-5 byte for byte, the GDS included (SHA-256
``eeb7ef5dd16bf3c8``), and the hand-off views. The project's own checks
passed, each with its fault run (floorplan, GDS, scan shift, four-state
reset, and the hand-off read-back with 91 items and 14 damaged views). The
sign-off command took 96 minutes at ten threads, beside run ci-7 for its
first ten, and wrote ``runs/signoff.csv``. Its lines are in
``full-7/verdict.txt``:

.. code-block:: text

   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ========================================================================
check        figures
============ ========================================================================
size         81,205 cells besides buffers and ties, 81,317 synthesized
bench        12 of 12 runs, ``c4_hot_bank`` now 28,986 cycles
coverage     lines 99.9%, branches 99.5%, by the design's own bench alone
mutants      29 of 30 and 18 of 20 caught by the design's own bench alone;
             survivors 12, 95 and 97
gatesim      24 of 24, on the synthesized and the final netlist, 864 s
lvs, drc     0 judged markers, SRAMs as black boxes with their LEF pins
slack        setup +83.2 ps at SS, +233.8 ps at TT, +289.4 ps at FF; hold +19.0 ps at
             SS, +17.1 ps at TT, +10.5 ps at FF; shift setup +815.4 ps at SS, hold
             +10.5 ps at FF
clocks       port skew 19.0 ps at SS, 13.5 ps at FF, against 55.6 ps; clock slew 23.8 ps
ir           1.31% on VDD and 1.29% on VSS of 0.63 V, at banks 4 and 3 (y = 130.7 um)
power        86.8 mW at SS with the workload's activity
routing      1,184,163 um of wire, 0 opens, shorts or rule violations
goals        2,000 flits per 1,000 cycles, walk 1,226 cycles, latency 7 cycles,
             die 59,980 um2
============ ========================================================================

Against run full-6 (final-4), setup at SS is 10.6 ps higher, hold at FF
1.4 ps higher, the drop 0.30 points lower on VDD and 0.37 points lower on
VSS, and power 1.3 mW higher. Port skew at SS rose from 9.4 to 19.0 ps, within
its bound of 55.6 ps. The wire is 9.7% longer, because the screen spreads
the crossbar and the banks' front ends. The mutant check counts the
design's own 12 runs at a release, and now catches mutant 10 with them.

Not judged by the run: antennas (the kit has none), frozen and rebuilt views
(none are listed), and levels (the block has no hardened child). The deck ran
on 126 of the die's 630 windows. Figures on paths through the SRAMs, and
the power and drop, are estimates, because the SRAMs have typical views
only.

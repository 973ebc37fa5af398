full-6: whole sign-off of the landed tree from a clean clone
============================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit b97ba77 with an empty build folder, and ended in SIGNOFF PASS. Make
built the layout to GDS and the hand-off views in about 10 minutes, with the
same figures as run final-4. The project's own checks passed, each with its
fault run (floorplan, GDS, scan shift, four-state reset, and the hand-off
read-back with 91 items and 13 damaged views). The sign-off command then took
78 minutes at ten threads and wrote ``runs/signoff.csv``. Its lines are in
``full-6/verdict.txt``:

.. code-block:: text

   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ========================================================================
check        figures
============ ========================================================================
size         81,205 cells besides buffers and ties, 81,317 synthesized, 96,000 locked
bench        12 of 12 runs of the sign-off's bench
coverage     lines 99.9%, branches 99.5%
mutants      29 of 30 and 18 of 20 caught, with ``r7_port_share`` as extra bench
gatesim      24 of 24, on the synthesized and the final netlist
equiv, rtl   every output, register and clock proved, 1,250 of 1,262 macro inputs
             against the RTL and the rest by 64 random runs of 20,000 cycles
lvs, drc     0 judged markers, SRAMs as black boxes with their LEF pins
slack        setup +72.6 ps at SS, +221.2 ps at TT, +291.7 ps at FF; hold +22.9 ps at
             SS, +13.8 ps at TT, +9.1 ps at FF; shift setup +826.3 ps at SS
clocks       port skew 9.4 ps at SS, 9.9 ps at FF, against 55.6 ps; clock slew 24.7 ps
ir           1.61% on VDD and 1.66% on VSS of 0.63 V
power        85.5 mW at SS with the workload's activity
goals        2,000 flits per 1,000 cycles, walk 1,226 cycles, latency 7 cycles,
             die 59,980 um2
============ ========================================================================

The worst setup path runs from ``req1_flit[72]`` to the ingress's dead-domain
flag, and the worst hold at FF from the poison gather register into the
poison SRAM's write data. Against run full-4, on the layout before review R8,
setup is 39.6 ps lower, hold at FF 0.2 ps lower and power 0.4 mW higher.

Not judged by the run: antennas (the kit has none), frozen and rebuilt views
(none are listed), and levels (the block has no hardened child). Figures on
paths through the SRAMs, and the power and drop, are estimates, because the
SRAMs have typical views only.

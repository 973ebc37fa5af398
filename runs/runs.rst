Runs
====

Each run that measured a figure of the documents is listed here, in the order
in which it ran. A run reads the RTL and the scripts of the commit named, and
a layout run names the commit of its layout scripts and of its RTL. Slacks are
in ps, for the ``func`` mode at SS and the worst of both clocks, and hold is
the worst of SS and FF. Synthesis slacks are the synthesizer's estimate of the
layout.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 8 7 6 8 12 23

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells or area
   * - synth-1
     - 715472e
     - synthesis
     - -107.2
     - -11,419
     -
     -
     -
     - 81,760 instances, 13,294 um2
   * - place-1
     - 3298a0b
     - placement
     - +9.2
     - 0
     -
     - 1 track
     -
     - 103,534 instances
   * - route-1
     - 008f1dc, RTL 715472e
     - ECO stage
     - +97.0
     - 0
     - +3.7
     - 0
     - 1
     - 100,658 cells, 16,824.5 um2
   * - synth-2
     - 08268d4
     - synthesis
     - +55.4
     - 0
     -
     -
     -
     - 72,266 instances, 11,895 um2
   * - bench-1
     - 08268d4
     - RTL simulation
     -
     -
     -
     -
     -
     - 12 of 12 runs pass
   * - route-2
     - 008f1dc, RTL 08268d4
     - detailed routing, stopped
     - +128.0 placed
     - 0
     -
     -
     - 139 pins without access
     - 78,061 cells placed
   * - final-1
     - 09c75f1, RTL 08268d4
     - ECO stage and GDS
     - +70.2
     - 0
     - +8.2
     - 0
     - 0
     - 87,939 cells, 15,026.8 um2
   * - ci-1
     - c307ea1
     - placement and early sign-off
     -
     -
     -
     -
     -
     - 6 of 6 steps pass in 21.0 min
   * - full-1
     - 09c75f1, layout of final-1
     - sign-off, ended after ``ir``
     - +89.2
     - 0
     - +3.8
     -
     - failed, GDS without wires
     - no verdict, 4 of 22 checks failed
   * - full-2
     - f9fcbb5, layout of final-1 after the scan enable ECO
     - sign-off, 26 checks reported at landing
     - +89.4
     - 0
     - +5.0
     -
     - 156 M4.S.2 markers
     - no verdict, 1 of 26 checks failed (drc)
   * - clean-1
     - 9a5ca76, RTL 08268d4
     - make signoff from a clean clone, stopped
     -
     -
     -
     -
     -
     - 19 of 19 reported checks pass
   * - audit-1
     - f9fcbb5, layout of full-2
     - timing audits and routing
     -
     -
     -
     -
     -
     - sdc, constrained, exceptions, clocks, routing pass
   * - bench-2a
     - 79f0f7b, RTL 08268d4
     - RTL simulation
     -
     -
     -
     -
     -
     - c1, c2, c4 fail as the review cases predict
   * - bench-2
     - 930e108
     - RTL simulation
     -
     -
     -
     -
     -
     - 18 of 18 runs pass
   * - model-2
     - 850fd2c
     - Murphi models
     -
     -
     -
     -
     -
     - both pass, 13 fault runs fail as required
   * - bench-3
     - 9ae3c1a
     - RTL simulation
     -
     -
     -
     -
     -
     - 19 of 19 runs pass
   * - final-2
     - b161ad6, RTL 930e108
     - ECO stage and GDS
     - +82.9
     - 0
     - +6.9
     - 0
     - 0
     - 101,523 cells, 16,655.6 um2
   * - func-3
     - 5ac2516
     - sign-off function checks
     -
     -
     -
     -
     -
     - mutants 24 of 30 (fails), 14 of 20
   * - bench-4
     - 3761dc8
     - RTL simulation
     -
     -
     -
     -
     -
     - 19 of 19 runs pass
   * - mut-2
     - 3761dc8
     - sign-off mutants
     -
     -
     -
     -
     -
     - 27 of 30, 16 of 20 caught
   * - func-4
     - 3761dc8, layout of final-2
     - sign-off coverage and gate simulation
     -
     -
     -
     -
     -
     - both pass on the strengthened bench
   * - ci-2
     - de9f9e4
     - continuous integration
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 28.1 min
   * - full-3
     - 5ac2516, layout of final-2
     - make signoff from a clean clone, verdict
     - +99.3
     - 0
     - +6.1
     - 0
     - 130 M4.S.2 markers (open)
     - SIGNOFF FAIL, 26 pass, mutants and record fail
   * - rec-1
     - 40ac1eb
     - sign-off bench with --record
     -
     -
     -
     -
     -
     - bench figures of runs/signoff.csv written again
   * - ci-3
     - 2a5871c
     - continuous integration
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 32.9 min
   * - gds-1
     - f5f27a7, layout of final-2 built again
     - sign-off drc, lvs and routing
     - +82.9
     - 0
     - +6.9
     - 0
     - 0 judged, SRAM cells empty
     - drc, lvs and routing pass
   * - ci-4
     - e04a0c5
     - continuous integration, steps side by side
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 8.3 min
   * - bench-5
     - 2b40a7e
     - RTL simulation
     -
     -
     -
     -
     -
     - 20 of 20 runs pass
   * - full-4
     - 2b40a7e, layout final-3
     - make signoff from a clean clone, stopped at the hand-off check; sign-off run on its build
     - +112.2
     - 0
     - +9.3
     - 0
     - 0
     - SIGNOFF PASS, 28 pass; 103,235 cells, 50.38%
   * - bench-6
     - f3847ef
     - RTL simulation
     -
     -
     -
     -
     -
     - 21 of 21 runs pass
   * - final-4
     - 53c6025, RTL of 751ba0a
     - routed and ECO
     - +76.8
     - 0
     - +11.9
     - 0
     - 0
     - 105,015 cells, 50.64%
   * - bench-4b
     - 77c1cd5 with the new c2 sub-cases
     - RTL simulation
     -
     -
     -
     -
     -
     - 19 of 19 runs pass in 20.6 s
   * - mut-3
     - 77c1cd5 with the new c2 sub-cases
     - sign-off mutants
     -
     -
     -
     -
     -
     - 29 of 30, 18 of 20 caught
   * - proof-1
     - 77c1cd5 with the new c2 sub-cases
     - mutant proofs
     -
     -
     -
     -
     -
     - 3 of 3 survivors proved equal, both faults found
   * - bench-7
     - 0afc2e1
     - RTL simulation, after the mutant sub-cases joined
     -
     -
     -
     -
     -
     - 21 of 21 runs pass
   * - mut-4
     - 0afc2e1
     - sign-off mutants
     -
     -
     -
     -
     -
     - 28 of 30, 18 of 20 caught
   * - ci-5
     - 76324e8
     - continuous integration, steps side by side
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 7.1 min
   * - full-5
     - a7699c6, layout as final-4
     - make signoff from a clean clone, stopped at the hand-off fault run
     - +76.8
     - 0
     - +11.9
     - 0
     - 0
     - views equal to final-4's; 91 of 91 read-back items, fault liberty_input not caught
   * - hofault-1
     - fee9acb, layout final-4
     - hand-off read-back fault run
     -
     -
     -
     -
     -
     - 13 of 13 damaged views caught
   * - bench-8
     - b97ba77
     - RTL simulation, r7_port_share on every bank
     -
     -
     -
     -
     -
     - 21 of 21 runs pass in 18.3 s; shares 49.3% to 50.7%, longest wait 4 cycles
   * - bench-8m
     - b97ba77, bank 7's full-queue compare held by hand
     - RTL simulation of r7_port_share
     -
     -
     -
     -
     -
     - fails on bank 7 alone: port 1 0.7%, a wait of 905 cycles
   * - mut-5
     - b97ba77
     - sign-off mutants, with r7_port_share as extra bench
     -
     -
     -
     -
     -
     - 29 of 30, 18 of 20 caught (28 of 30 by the 12 runs alone)
   * - hocheck-2
     - d786afe, layout final-4
     - hand-off read-back, each port edge against its own table
     -
     -
     -
     -
     -
     - 91 of 91 items; largest difference 0.37 ps on inputs, 1.11 ps on outputs
   * - hofault-2
     - fce4423, layout final-4
     - hand-off read-back fault run
     -
     -
     -
     -
     -
     - 14 of 14 damaged views caught
   * - full-6
     - b97ba77, layout as final-4
     - make signoff from a clean clone, with --record
     - +72.6
     - 0
     - +9.1
     - 0
     - 0
     - SIGNOFF PASS, 28 pass; 105,015 cells, 50.64%
   * - ci-6
     - fce4423
     - continuous integration from a clean clone
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 7.1 min
   * - release-1.0
     - 0df61f1, layout as final-4
     - make signoff from a clean clone, with --release
     - +72.6
     - 0
     - +9.1
     - 0
     - 0
     - SIGNOFF PASS, 29 pass, record 21 of 21; 105,015 cells, 50.64%
   * - mut-6
     - f5465fd
     - the sign-off's mutant check on the 12 runs alone
     -
     -
     -
     -
     -
     - 28 of 30, 18 of 20; mutant 10 survives
   * - bench-9
     - ed692d9
     - the 12 runs and the extra runs in Verilator
     -
     -
     -
     -
     -
     - 21 of 21 pass; sweep in c4_hot_bank 49.7% to 50.3%, wait 4
   * - bench-9m
     - ed692d9, bank 7 compare held
     - c4_hot_bank and r7_port_share in Verilator
     -
     -
     -
     -
     -
     - both fail on bank 7 (0.4%, wait 1,002 cycles)
   * - mut-7
     - ed692d9
     - the sign-off's mutant check on the 12 runs alone
     -
     -
     -
     -
     -
     - 29 of 30, 18 of 20; mutant 10 caught
   * - ir-1
     - 44d84cc, layout of final-4
     - drop analysis and trial grids
     -
     -
     -
     -
     -
     - M6 run 78% of 16.1 mV
   * - grid-1
     - 161b325 and trial K grid
     - ECO
     - -6.4
     - -6.4
     - +10.5
     - 0
     - 800
     - drop 1.52%; 104,334 cells
   * - grid-2
     - 161b325 and trial M grid
     - route; the ECO left 27 markers
     - +12.6
     - 0
     - +5.3
     - 0
     - 0 (27 after ECO)
     - drop 1.87% routed; 102,659 cells
   * - grid-3
     - 69292dc
     - ECO
     - +48.1
     - 0
     - +11.8
     - 0
     - 0
     - drop 1.63%; 108,844 cells
   * - final-5
     - 2b2f8a7, routed layout of grid-3
     - ECO
     - +67.5
     - 0
     - +15.1
     - 0
     - 0
     - drop 1.63%; 110,865 cells, 51.28%
   * - ci-7
     - b0bdd2e
     - continuous integration from a clean clone
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 9.1 min
   * - full-7
     - 2b2f8a7, layout as final-5
     - make signoff from a clean clone, with --record
     - +83.2
     - 0
     - +10.5
     - 0
     - 0
     - SIGNOFF PASS, 28 pass; 110,865 cells, 51.28%
   * - release-1.1
     - 3537364, layout as final-5
     - make signoff from a clean clone, with --release
     - +83.2
     - 0
     - +10.5
     - 0
     - 0
     - SIGNOFF PASS, 29 pass, record 21 of 21; 13 views equal to full-7's
   * - power-1
     - 3537364, layout of final-5
     - sign-off power alone
     -
     -
     -
     -
     -
     - 86.78 mW, macros' clock pins 24.27 mW
   * - corr-1
     - 3537364, layout of final-5
     - flow timing with sign-off's parasitics
     - +83.3
     -
     - +11.4
     -
     -
     - 16% less capacitance at sign-off
   * - final-6
     - fb7dafe with aecae37
     - route; the ECO left 8 shorts
     - +22.9
     - 0
     - +4.5
     - 0
     - 0 (8 after ECO)
     - 107,917 cells routed
   * - power-2
     - fb7dafe, routed layout of final-6
     - sign-off power and drop alone
     -
     -
     -
     -
     -
     - 71.31 mW; drop 1.13%
   * - final-7
     - c93bcb0
     - ECO, two rounds
     - +70.0
     - 0
     - +15.2
     - 0
     - 0
     - 114,996 cells; electrical fails on one port
   * - final-8
     - adbeeb9, routed layout of final-7
     - ECO, two rounds
     - +70.4
     - 0
     - +15.2
     - 0
     - 0
     - 111,890 cells, 51.33%
   * - ci-8
     - c93bcb0
     - continuous integration from a clean clone
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 9.9 min
   * - proof-2
     - c401470, RTL of fb7dafe
     - mutant proofs
     -
     -
     -
     -
     -
     - 3 of 3 survivors proved equal, both faults found
   * - full-9
     - c9aa67a, layout of final-8
     - whole sign-off with --record; stopped with its machine after 19 checks
     -
     -
     -
     -
     -
     - GDS equal to final-8's; no verdict
   * - full-10
     - 7ce8ce6, layout of final-8
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +81.0
     - 0
     - +11.6
     - 0
     - 0
     - 111,890 cells; 71.3 mW
   * - ci-9
     - eac8c42
     - continuous integration from a clean clone
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 16.5 min
   * - cts-1
     - 3537364 and 7e39ff0, crossed
     - clock trees of both RTLs under both layout scripts
     -
     -
     -
     -
     -
     - 4,105, 3,100, 3,098 and 2,779 clock buffers
   * - bench-10
     - 5fca850
     - all 28 runs in the simulator
     -
     -
     -
     -
     -
     - 28 of 28 pass; workload 2,000, walk 1,246
   * - bench-10m
     - 4bfc365 RTL, 5fca850 bench
     - the eight runs of the mends in the simulator
     -
     -
     -
     -
     -
     - all eight fail, as they must
   * - bench-10w
     - 5fca850
     - workload over 60,000 cycles, seeds 1 to 8
     -
     -
     -
     -
     -
     - 6 of 8 pass; seeds 3 and 6 have 3 and 2 cycles not ready
   * - func-4
     - 963567a
     - the sign-off's lock, design, bench, coverage and mutants
     -
     -
     -
     -
     -
     - 5 pass; 99.9% and 99.6% covered; 29 of 30, 17 of 20
   * - proof-3
     - 5fca850
     - make mutant-proofs mutant-proofs-fault
     -
     -
     -
     -
     -
     - 3 of 3 proved equal, faults found
   * - ci-10
     - e20e8f2
     - continuous integration, beside the route of final-9
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 26.2 min
   * - final-9
     - f2a463e, RTL of the mends but a646078
     - route stage, not closed
     - +39.0
     - 0
     - +10.0
     - 0
     - 87, then 71
     - 86,256 instances; 106,781 cells after the trees
   * - bench-11
     - 60a5883
     - all 28 runs in the simulator
     -
     -
     -
     -
     -
     - 28 of 28 pass; workload 2,000, walk 1,213
   * - bench-11m
     - 4bfc365 and f6c405a RTL, 60a5883 bench
     - the runs of the mends in the simulator
     -
     -
     -
     -
     -
     - all fail, as they must
   * - bench-11w
     - 60a5883
     - workload over 60,000 cycles, seeds 1 to 8
     -
     -
     -
     -
     -
     - 4 of 8 pass; 1, 1, 1 and 5 cycles not ready
   * - func-5
     - 60a5883
     - the sign-off's lock, design, bench, coverage and mutants
     -
     -
     -
     -
     -
     - 5 pass; 99.9% and 99.6% covered; 29 of 30, 17 of 20
   * - func-8
     - 9a596f9
     - the sign-off's bench and mutants, with ``c2_other_walks``
     -
     -
     -
     -
     -
     - 2 pass; 29 of 30, 18 of 20; mutant 100 caught by ``c2_ungranted``
       (func-7, with the held read in entry 0 only, had not caught it)
   * - ci-11
     - df2b6af
     - continuous integration from an empty build folder
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 23.7 min
   * - place-2
     - b504a58 and a trial placement script
     - global route after the trees, bank queues held under their channels
     - +61.6
     - 0
     - +10.0
     - 4,326 tracks
     -
     - 109,309 cells after the trees
   * - grid-4a
     - 796f0cf, every other pair of M6 straps widened over the macros
     - routed, route stage on eight threads
     - -131.5
     - -1,973.5
     - +3.9
     - 0
     - 0
     - 111,349 cells; 16 slew misses
   * - grid-4b
     - 796f0cf with the grid of 64de139, every fourth pair widened
     - routed, ECO
     - +91.0
     - 0
     - +15.7
     - 0
     - 0
     - 114,785 cells; M6 over the macros under the band 89% after global route
   * - grid-4c
     - 796f0cf and a trial grid with no strap widened
     - routed
     - +51.3
     - 0
     - +8.2
     - 0
     - 0
     - 111,947 cells; 9 slew misses
   * - final-10
     - 5deb9da, mended RTL and the grid of 64de139
     - ECO, one round and a second that kept the layout
     - +91.0
     - 0
     - +15.7
     - 0
     - 0
     - 114,785 cells, 52.27%
   * - full-11
     - 5deb9da, layout of final-10
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +100.0
     - 0
     - +9.5
     - 0
     - 0
     - 114,785 cells; 71.6 mW
   * - bench-12
     - c8b2159
     - ``c4_hot_bank`` in the simulator
     -
     -
     -
     -
     -
     - pass; port shares 49.8% to 50.2% on the eight banks, longest wait 4 cycles
   * - ci-12
     - c8b2159
     - continuous integration from an empty build folder, empty ``HOME``
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 10.9 min
   * - model-3
     - e270f24
     - both protocol models and their 20 fault runs
     -
     -
     -
     -
     -
     - pass; 2,310,484 and 3,969,699 states
   * - bench-13
     - ec05cf4
     - every testbench run in Verilator, with ``d5_ack_dirty_reset`` and ``d6_ready_workload``
     -
     -
     -
     -
     -
     - 30 of 30 pass
   * - bench-13m
     - b2c5b37
     - the new bench on the RTL before the mends
     -
     -
     -
     -
     -
     - ``d5_ack_dirty_reset`` and ``d6_ready_workload`` fail
   * - bench-13w
     - b2c5b37, 9716001
     - ``workload`` over 60,000-cycle windows with holds of 2 to 16 flits
     -
     -
     -
     -
     -
     - hold of 16: 0 of 200 seeds with a port not ready
   * - func-9
     - f1025eb
     - the sign-off's lock, design and bench
     -
     -
     -
     -
     -
     - 16 of 16 bench items pass
   * - route-3a
     - hold of 8
     - route, target density 0.55
     -
     -
     -
     - 0
     - 14
     - stopped in its fourth router call
   * - route-3b
     - 9716001
     - route, target density 0.55
     - +30.3 (trees)
     -
     -
     - 0
     - 38
     - after four router calls
   * - route-3c
     - 9716001
     - route, target density 0.50
     - +29.3
     - 0
     - +8.4
     - 0
     - 0
     - routed
   * - route-3d
     - 9716001, f307c8b
     - route, target density 0.52
     - +73.4
     - 0
     - +7.3
     - 0
     - 0
     - 120,578 cells
   * - final-11
     - f3f3fac
     - ECO, built by full-12, full-13 and full-14
     - +73.7
     - 0
     - +15.5
     - 0
     - 0
     - 125,271 cells, 55.10%
   * - full-12
     - f3f3fac, layout of final-11
     - whole sign-off with --record, stopped with its machine in the routing check
     - +71.2
     - 0
     - +10.3
     - 0
     - 0
     - 26 checks passed before the stop
   * - full-13
     - 10f22cb, layout of final-11
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +71.2
     - 0
     - +10.3
     - 0
     - 0
     - 125,271 cells; 73.2 mW; mutants 27 of 30 by the design's own bench
   * - mut-8
     - 10f22cb
     - the sign-off's mutant check alone
     -
     -
     -
     -
     -
     - pass; 27 of 30 and 19 of 20 by the design's own bench
   * - mut-9
     - ad8407d
     - the sign-off's bench, coverage and mutants, and ``m2_drain_snoop`` on three other RTL trees
     -
     -
     -
     -
     -
     - pass; 29 of 30 and 19 of 20 by the design's own bench
   * - full-14
     - 989aad9, layout of final-11
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +71.2
     - 0
     - +10.3
     - 0
     - 0
     - 125,271 cells; 73.2 mW; mutants 29 of 30 by the design's own bench
   * - ci-13
     - 4e54845
     - continuous integration from an empty build folder, empty ``HOME``
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 15.5 min
   * - bench-14
     - d6950dd
     - every testbench run in the simulator and in Verilator, with ``d7_ack_port_held`` and ``d8_grant_rotation``
     -
     -
     -
     -
     -
     - 32 of 32 pass in both; ``d8_grant_rotation`` seeds 2 to 8 pass
   * - bench-14m
     - 8acf695
     - the new bench on the RTL before the mends
     -
     -
     -
     -
     -
     - ``d7_ack_port_held`` fails in 4 of 4 rounds, ``d8_grant_rotation`` on seeds 1 to 8
   * - mut-10
     - 290bcbc
     - the sign-off's bench, coverage and mutants
     -
     -
     -
     -
     -
     - pass; 29 of 30 and 18 of 20 by the design's own bench, 19 of 20 with the extra benches
   * - route-4a
     - 290bcbc
     - route, settings of final-11; stopped in the first router call
     - +50.0 after the trees
     -
     - +10.0 after the trees
     - 7% of the die, 12% after hold repair
     - 213 at the 13th iteration
     - 93,754 synthesized cells
   * - route-4b
     - 290bcbc, every eighth pair widened
     - ECO; stopped in the ECO's router
     - +0.4
     - 0
     - +3.9
     -
     - 0 routed, 28 in the ECO
     - drop 2.04%
   * - route-4c
     - 290bcbc, density 0.50
     - ECO; stopped in the ECO's router
     - -39.6
     - -75.8
     - +1.4
     -
     - 0 routed, 57 in the ECO
     - drop 1.91%
   * - route-4d
     - 290bcbc, route hold margin 20 ps
     - route; stopped after its hold repair
     -
     -
     -
     -
     -
     - 21,004 hold cells
   * - route-4e
     - edge zone of 91742fa, density 0.52
     - ECO; stopped in the ECO's router
     - -68.3
     -
     - +0.7
     -
     - 0 routed, 28 to 149 in the ECO
     - drop 2.00%
   * - route-4f
     - edge zone, density 0.50
     - ECO, both rounds
     - +37.2
     - 0
     - +15.4
     -
     - 0
     - 13 slew misses, drop 2.06%
   * - route-4g
     - 91742fa on route-4f's route
     - ECO, both rounds
     - +41.3
     - 0
     - +12.0
     -
     - 0
     - 124,974 cells, 12 slew misses
   * - route-4h
     - 91742fa on route-4e's route
     - ECO; stopped in the ECO's router
     -
     -
     -
     -
     - 37 to 205 in the ECO
     -
   * - full-16
     - a39be51
     - whole sign-off, stopped after ``coverage`` when route-5g was taken
     - +41.3
     - 0
     - +12.0
     -
     - 0
     - 124,974 cells, 12 slew misses in the flow; lock to coverage passed
   * - route-5a
     - a39be51, cells swapped out of the channels
     - placement
     - -670.9
     - -337,118
     -
     -
     -
     -
   * - route-5b
     - a39be51, a region for the units other than the banks
     - placement
     - -781.4
     - -20,389
     -
     -
     -
     - banks in the channels at 89%, drop 3.12%
   * - route-5c
     - a39be51, cells on nets between channels moved down
     - global route; overflow
     - +27.0 after the trees
     - 0
     - +10.0 after the trees
     - channel 2's mouth, 1,875 nets on 1,824 tracks
     -
     - 1,640 cells moved
   * - route-5d
     - a39be51, as route-5c, moved into their banks' channels
     - placement
     - -891.7
     - -92,683
     -
     -
     -
     - 759 nets between channels left
   * - route-5e
     - a39be51, ECO repeaters on nets over the slew limit
     - ECO, both rounds, on full-16's route
     - +66.2
     - 0
     - +11.4
     -
     - 0
     - 36 repeaters, 1 slew miss
   * - route-5f
     - a39be51, ECO repeaters also on nets routed over 150 um
     - ECO; stopped in its router
     -
     -
     -
     -
     - 160 at the 12th iteration
     - 107 repeaters
   * - route-5g
     - 5379aa8 on full-16's route
     - ECO, both rounds
     - +70.6
     - 0
     - +12.0
     -
     - 0
     - 124,997 cells, 64 repeaters, no slew miss
   * - full-15
     - 5628b77
     - whole sign-off; stopped with its machine after ``lock``, ``structure`` and ``design``
     -
     -
     -
     -
     -
     - no record left
   * - final-13
     - 3833523, RTL d6950dd; built by run full-17
     - ECO, both rounds
     - +70.6
     - 0
     - +12.0
     - 0
     - 0
     - 124,997 cells, 64 repeaters, no slew miss; 55.48%; drop 2.06% and 2.05% at 150 mW
   * - full-17
     - 3833523, layout of final-13
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +71.1
     - 0
     - +7.3
     - 0
     - 0
     - 124,997 cells; 73.7 mW; drop 1.37% and 1.35%; mutants 29 of 30 and 19 of 20 by the design's own bench
   * - ci-14
     - 9b336dd
     - continuous integration from an empty build folder, empty ``HOME``; stopped with its machine
     -
     -
     -
     -
     -
     - the flow, the floorplan check, the placement gate, the equivalence and the early sign-off passed; ``function`` and ``bench`` were still running
   * - full-18
     - 9b336dd, layout of final-13
     - whole sign-off with --record; SIGNOFF PASS, 28 passed
     - +71.1
     - 0
     - +7.3
     - 0
     - 0
     - final-13 again, stage for stage; figures and pictures equal to full-17's
   * - ci-15
     - 9b336dd
     - continuous integration from an empty build folder, empty ``HOME``, beside run full-18
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 20.4 min; the 32 bench runs take 59.1 s
   * - bench-15w
     - 9b336dd (RTL of d6950dd)
     - ``workload +window=60000``, seeds 1 to 200, the Verilator build of run ci-15
     -
     -
     -
     -
     -
     - 200 of 200 pass: 2,000 flits per 1,000 cycles, no cycle with a request port not ready, walks 1,034 to 1,346 cycles
   * - power-3
     - 0c30fb7 on full-18's layout, and on final-11 built again from 989aad9
     - ``make power-activity`` at every stage, ``make ir-causes`` with ``scan_en`` held low
     - +73.7 on final-11 again
     -
     - +15.5
     -
     -
     - power parts at scan stitching, 110.0 against 93.3 mW; with ``scan_en`` low 33.4 against 33.8 mW and a drop of 1.17% against 1.11%
   * - model-4
     - 06f9718 (models of e270f24)
     - ``make model`` and ``make model-faults``
     -
     -
     -
     -
     -
     - both models pass, 2,310,484 states in 58 s and 3,969,699 in 85 s; 20 of 20 fault runs fail as listed
   * - ci-16
     - 06f9718
     - continuous integration from an empty build folder, empty ``HOME``, beside ``make model-faults``
     -
     -
     -
     -
     -
     - 7 of 7 steps pass in 24.3 min; the 32 bench runs take 88.8 s

The placement of place-1 and route-2 is timed at SS alone with ideal clocks,
and its hold is repaired only after the clock trees. The cell counts after
placement include the buffers that placement adds. The cell areas leave out
the macros.

Records
-------

Each run that decided something has a short record:

* `synth-1 <synth-1.rst>`_, the tracker depth and the planned size
* `place-1 <place-1.rst>`_, the static drop under the reserved M7 band
* `route-1 <route-1.rst>`_, the first routed layout, its M6 straps, SRAM
  clock pins and scan order
* `route-2 <route-2.rst>`_, the gap between the stacked poison SRAMs
* `final-1 <final-1.rst>`_, the routed layout of the frozen RTL
* `ci-1 <ci-1.rst>`_, continuous integration from an empty build folder
* `full-1 <full-1.rst>`_, the first whole sign-off run
* `full-2 <full-2.rst>`_, the second whole sign-off run
* `clean-1 <clean-1.rst>`_, the first run from a clean checkout, and the
  timing audits of run audit-1
* `review-2 <review-2.rst>`_, the cases of the second plan review, runs
  bench-2a, bench-2 and model-2
* `final-2 <final-2.rst>`_, the routed layout of the fixed RTL
* `full-3 <full-3.rst>`_, the whole sign-off from a clean checkout, with its
  verdict, and run rec-1
* `gds-1 <gds-1.rst>`_, the SRAMs as empty cells in the GDS and rule M4.S.2
* `final-4 <final-4.rst>`_, the routed layout after the port priorities, and
  the hold margin
* `full-4 <full-4.rst>`_, the whole build from a clean clone, the hand-off
  check that stopped it, and the sign-off verdict
* `proof-1 <mutant-proofs.rst>`_, the survivors of the sign-off's mutants,
  with runs bench-4b and mut-3
* `full-5 <full-5.rst>`_, the whole build of the landed tree that the
  hand-off fault run stopped, and run hofault-1
* `full-6 <full-6.rst>`_, the whole sign-off of the landed tree from a clean
  clone, with its verdict
* `release-1.0 <release-1.0.rst>`_, the release run of 1.0 with the release
  bars, and the checksums of its hand-off views
* `ir-1 <ir-1.rst>`_, the cause of the drop under the M7 band, with trial grids
  and placement screens
* `grid-1 <grid-1.rst>`_ and `grid-2 <grid-2.rst>`_, wide M6 straps under the
  band, which met the drop and failed on timing and routing
* `grid-3 <grid-3.rst>`_, the placement screen, and final-5, its layout after
  the ECO
* `full-7 <full-7.rst>`_, the whole sign-off of the new grid from a clean
  clone, with its verdict
* `release-1.1 <release-1.1.rst>`_, the release run of 1.1 with the release
  bars, and the checksums of its hand-off views
* `power-1 <power-1.rst>`_, where the power of release 1.1 goes, with its
  tables
* `corr-1 <corr-1.rst>`_, why sign-off and the flow read different slacks
* `final-6 <final-6.rst>`_, the first layout with the SRAM clock gates, and
  the attempts at its ECO
* `power-2 <power-2.rst>`_, the SRAM clock gates judged by their own power run
* `final-7 <final-7.rst>`_, edge screens and two ECO rounds, with its power
  tables
* `final-8 <final-8.rst>`_, a buffer behind every input port
* `full-9 <full-9.rst>`_, the whole sign-off of final-8, stopped with its
  machine
* `full-10 <full-10.rst>`_, the whole sign-off of final-8 from a clean clone,
  recorded, with its power tables and run ci-9
* `cts-1 <cts-1.rst>`_, why the clock tree of final-8 has fewer buffers than
  release 1.1's
* `bench-10 <bench-10.rst>`_, the runs of the defects found after release
  1.2, on the RTL before and after the mends, with runs bench-10m,
  bench-10w, func-4, proof-3, and bench-11 to func-5 on the last mend
* `final-9 <final-9.rst>`_, the layout of the mended RTL, whose route did not
  close at the east edge of the M7 band
* `grid-4 <grid-4.rst>`_, the M6 straps over the macros under the band three
  ways, runs grid-4a to grid-4c
* `final-10 <final-10.rst>`_, the layout of the mended RTL, routed clean
* `full-11 <full-11.rst>`_, the whole sign-off of final-10 from a clean
  clone, recorded, with its power tables
* `bench-13 <bench-13.rst>`_, a dead owner's acknowledge at the reset and
  the port hold, with runs bench-13m, bench-13w, model-3 and func-9
* `final-11 <final-11.rst>`_, the layout with the 16-flit holds, and the
  route trials route-3a to route-3d
* `mut-9 <mut-9.rst>`_, the dead-owner decision in each tracker entry, with
  run mut-8
* `full-14 <full-14.rst>`_, the whole sign-off of final-11 from a clean
  clone, recorded, with its power tables, and runs full-12 and full-13
* `bench-14 <bench-14.rst>`_, a dead owner's acknowledge kept out by a
  port that the slice holds not ready, and grants passed over for good, with
  runs bench-14m and mut-10
* `route-4 <route-4.rst>`_, the layout of the rotating tracker choices,
  runs route-4a to route-4h
* `route-5 <route-5.rst>`_, nets between two channels above the SRAMs,
  runs route-5a to route-5g and full-16
* `full-17 <full-17.rst>`_, the whole sign-off of final-13, the layout of the
  D7 and D8 mends
* `full-18 <full-18.rst>`_, the whole sign-off of final-13 again, from
  commit 9b336dd
* `power-3 <power-3.rst>`_, why the flow's drop rose from final-11 to
  final-13: ``scan_en`` at the default activity

Run synth-2 is described with synth-1, and run bench-1 ran the twelve
testbench runs of commit 08268d4 in Verilator and in the simulator, and the
random run with seeds 1 to 30, all of which passed.

Run bench-3 added ``m2_drain_snoop`` to the runs of bench-2. Run func-3 ran
the sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` on the bench
of 12 runs: coverage left two items unreached, and 6 of the 30 mutants over
all modules survived. Runs bench-4 and mut-2 strengthened ``c2_ungranted``
and ``c4_hot_bank`` against the survivors. Run mut-2 left alive the two
mutants of the ring crossing's inject request, believed masked at the ports,
the hold of a grant accepted after the mask on response port 0
(19 and 22 over all modules), the owner's re-read of its modified line (93),
the bank compare of the walker's open-entry check (99) and the reset value
of a poison buffer room flag (95). Runs bench-5 and mut-3 added three sweeps
of the tracker entries to ``c2_ungranted``, which catch 19, 22, 93 and 99.
Run proof-1 proved 11, 95 and 97 equal to the RTL, and run proof-2 proved
the same three changes equal on the RTL with the SRAM clock gates, whose
sign-off draw leaves 12, 95 and 97 alive in the same lines.
Run mut-4 left alive mutant 10, bank 7's full-queue compare of the queue
priority, since no run of the sign-off's bench loaded bank 7 from both
ports. Run bench-8 made ``r7_port_share`` load the eight banks in turn, and
run bench-8m showed it failing on bank 7 with that compare held by hand. The
sign-off's bench holds 12 runs at most, so ``r7_port_share`` joined its
coverage and mutant checks as an extra bench, and run mut-5 caught mutant 10.

The pictures ``layout.png``, ``ir_vdd.png`` and ``ir_vss.png`` show the routed
layout of run final-13 and the flow's static drop on each rail, drawn in
run full-17, which built that layout; run full-18 drew the same files byte
for byte. Those of final-11, drawn in run
full-14, which built that layout, are in ``final-11/``; runs full-12 and
full-13 drew the same files byte for byte. Those of final-10, drawn in run full-11, are in
``final-10/``. Those of final-8, drawn in run
full-9, which rebuilt it byte for byte, are in ``final-8/``. Those of final-7,
which run full-8 rebuilt, are in ``final-7/``, those of final-5, which
runs full-7 and release-1.1 rebuilt, in ``final-5/``, and the drop maps
of final-4, which runs full-6 and release-1.0 rebuilt, in ``final-4/``.

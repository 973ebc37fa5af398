release-1.0: release run of prs_slice 1.0
==========================================

Release 1.0 is commit 0df61f1, the commit that records run full-6. In a fresh
clone of it with an empty build folder, ``make signoff SIGNOFF_CORES=10
SIGNOFF_FLAGS=--release`` built the layout to GDS and the hand-off views,
ran the project's own checks and then the sign-off command with its release
bars, under which nothing may be open. The run took 118 minutes, 30 of them
before the sign-off command. Its lines are in ``release-1.0/verdict.txt``:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS prs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 19 figures with ``runs/signoff.csv`` from
run full-6, and every one came out equal, so the layout was rebuilt exactly.

============================ ================ ================
figure                       full-6 (record)  release-1.0
============================ ================ ================
setup slack, SS              +72.6 ps         +72.6 ps
hold slack, FF               +9.1 ps          +9.1 ps
power with the workload, SS  85.5 mW          85.5 mW
synthesized cells            81,317           81,317
cell area                    16,907 um2       16,907 um2
wire length                  1,079,200 um     1,079,200 um
die area                     59,980 um2       59,980 um2
requests per 1,000 cycles    2,000            2,000
walk cycles                  1,226            1,226
lookup latency               7 cycles         7 cycles
============================ ================ ================

A release counts the design's own bench alone, so ``r7_port_share``, the
extra bench, was left out of coverage and mutants. The mutant check caught
28 of 30 over all modules and 18 of 20 in control logic. The extra survivor
against run full-6 is mutant 10 (bank 7's full-queue compare), which only
``r7_port_share`` catches. Coverage was unchanged at 99.9% of lines and 99.5%
of branches.

The project's own checks all passed in the same run, each with its fault run:
the floorplan, the GDS, the scan shift through all nine chains, the
four-state reset check, and the hand-off read-back with 91 of 91 items and 14
of 14 damaged views caught. The read-back lines for the slow and fast
functional views:

.. code-block:: text

   PASS inputs/func_ss: 904 arcs at zero slew and 10 fF against the routed timing, largest difference 0.37 ps
   PASS outputs/func_ss: 1096 arcs at zero slew and 10 fF against the routed timing, largest difference 1.11 ps
   PASS inputs/func_ff: 904 arcs at zero slew and 10 fF against the routed timing, largest difference 0.24 ps
   PASS outputs/func_ff: 1096 arcs at zero slew and 10 fF against the routed timing, largest difference 0.69 ps

The hand-off views of the run, with the first 16 digits of their SHA-256.
Every view but the GDS is byte for byte equal to the one built from the same
layout in the working build folder. The GDS records the time at which its
cells were written, so its sum changes from build to build, while its size
(258,264,504 bytes) stays the same.

====================== ================
view                   SHA-256
====================== ================
prs_slice.gds          87a55cdedcfe8580
prs_slice.v            94c54bece19d5339
prs_slice.lef          c2d42c1ff8b9ba03
prs_slice.spef         aa79fb2a553add76
prs_slice_func.sdc     7b7355b04620ff02
prs_slice_shift.sdc    7c5b8415e0c55408
prs_slice_func_ss.lib  dab3ff8191cdaf36
prs_slice_func_tt.lib  8353c78eb8e1aee6
prs_slice_func_ff.lib  5e30a8fe2c75da8e
prs_slice_shift_ss.lib c74c2ddea0807cdd
prs_slice_shift_tt.lib c0cc658acaa21b0d
prs_slice_shift_ff.lib bd23de9968120249
fabric_pins.csv        ca039f10b867dfe3
====================== ================

Open at the release: the planned size in ``signoff/pending`` (a row of the
project's own, which the sign-off command does not count), and mutant 10,
which the design's own 12 runs leave alive as described above. Not judged:
antennas (the kit has no rules), frozen and rebuilt views (none are listed),
levels (no hardened child). DRC ran on 126 of the die's 630 windows, as the
command draws them. Paths through the SRAMs, power and drop are estimates,
because the SRAMs have typical views only.

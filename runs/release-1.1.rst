release-1.1: release run of prs_slice 1.1
==========================================

Release 1.1 is commit 3537364, the commit that records run full-7. In a fresh
clone of it with an empty build folder, ``make signoff SIGNOFF_CORES=10
SIGNOFF_FLAGS=--release`` built the layout to GDS and the hand-off views,
ran the project's own checks with their fault runs and then the sign-off
command with its release bars, under which nothing may be open. The run took
138 minutes, 28 of them before the sign-off command. Its lines are in
``release-1.1/verdict.txt``:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS prs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 19 figures with ``runs/signoff.csv`` from
run full-7, and every one came out equal.

============================ ================ ================
figure                       full-7 (record)  release-1.1
============================ ================ ================
setup slack, SS              +83.2 ps         +83.2 ps
hold slack, FF               +10.5 ps         +10.5 ps
power with the workload, SS  86.8 mW          86.8 mW
synthesized cells            81,317           81,317
cell area                    17,281 um2       17,281 um2
wire length                  1,184,163 um     1,184,163 um
die area                     59,980 um2       59,980 um2
requests per 1,000 cycles    2,000            2,000
walk cycles                  1,226            1,226
lookup latency               7 cycles         7 cycles
============================ ================ ================

A release counts the design's own bench alone. The mutant check caught 29 of
30 over all modules and 18 of 20 in control logic, mutant 10 among them, which
``c4_hot_bank`` now catches. Coverage stayed at 99.9% of lines and 99.5% of
branches. The drop with the workload's activity is 1.31% on VDD and 1.29% on
VSS, and the flow's drop at the default toggle rate 1.63% on each rail
(final-5, rebuilt here).

The project's own checks all passed in the same run, each with its fault run:
the floorplan, the GDS, the scan shift through all nine chains, the
four-state reset check, and the hand-off read-back with 91 of 91 items and 14
of 14 damaged views caught.

The hand-off views of the run, with the first 16 digits of their SHA-256.
Each of the 13 is byte for byte equal to the view of the same name built by
run full-7 from a clean clone of commit 2b2f8a7, the GDS included, which is
now written without time stamps (269,589,986 bytes). The sums were compared
with ``sha256sum`` over both build folders.

====================== ================
view                   SHA-256
====================== ================
prs_slice.gds          eeb7ef5dd16bf3c8
prs_slice.v            efc528e6eeb83197
prs_slice.lef          0bdc5745fc115b35
prs_slice.spef         d7d67c607481d360
prs_slice_func.sdc     82c65290174ffe4d
prs_slice_shift.sdc    f0293397f3e42bf3
prs_slice_func_ss.lib  403c87127029ec74
prs_slice_func_tt.lib  a67bc3b76fcaf4a7
prs_slice_func_ff.lib  d798deae4995e4f9
prs_slice_shift_ss.lib 01b02da98a7fc5d4
prs_slice_shift_tt.lib 23400a37b65c3aa9
prs_slice_shift_ff.lib 285ff9e201fe2775
fabric_pins.csv        ca039f10b867dfe3
====================== ================

Open at the release: nothing of the sign-off command, and no pending row.
The hold margin under the port budgets at the request 0 inputs is 5.9 ps at
FF, 0.1 ps short of the 6 ps that the integration notes leave for flat
timing at the top. Not judged: antennas (the kit has no rules), frozen and
rebuilt views (none are listed), levels (no hardened child). DRC ran on 126
of the die's 630 windows, as the command draws them. Paths through the
SRAMs, power and drop are estimates, because the SRAMs have typical views
only.

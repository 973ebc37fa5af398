full-17: whole sign-off of the layout of the D7 and D8 mends, recorded
======================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 3833523 with an empty build folder. Make built the layout of run
final-13 and the hand-off views, and the project's own checks passed, each
with its fault run: the floorplan (18 items), the GDS (7), the scan shift
through the nine chains, the four-state reset check (19 of 19 outputs), and
the hand-off read-back with 91 of 91 items and 14 of 14 damaged views
caught. The sign-off command then passed every check. Its lines are in
``full-17/verdict.txt``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  electrical   13 of 13 items passed, 2088 s
   PASS  slack        36 of 36 items passed, 2093 s
   PASS  ir           2 of 2 items passed, 3757 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 hour 50 minutes. Its ``runs/signoff.csv`` is committed with
this record.

The flow's stages gave the figures of route-5g, slack for slack and cell for
cell: the first ECO round set 64 repeaters on 32 nets between two channels,
and the second round ended with no slew miss, no router marker and setup at
+70.6 ps. Final-13 is that layout.

Run full-15, the same command on a clean clone of commit 5628b77, had passed
``lock``, ``structure`` and ``design`` when its machine was shut down, and
left no record. Run full-16, on commit a39be51, is described in
`route-5 <route-5.rst>`_.

============================== =================== =================== ==================
figure                         full-14 (final-11)  full-17 (final-13)  bar for 1.2
============================== =================== =================== ==================
power at SS, workload          73.2 mW             73.7 mW             at most 82.5 mW
standard cells' share          16.1 mW             16.6 mW             recorded
setup at SS, ``func``          +71.2 ps            +71.1 ps            at least +50 ps
setup at TT and FF, ``func``   +221.1, +298.1 ps   +207.4, +280.5 ps   positive
setup at SS, ``shift``         +788.9 ps           +767.7 ps           positive
hold at SS, TT, FF             +31.9, +20.7,       +23.3, +15.9,       at least +9 ps
                               +10.3 ps            +7.3 ps             at FF: missed
hold under the port budgets,   19.1 ps             24.6 ps             at least 6 ps
request 0 inputs, FF
sign-off drop, workload        1.30% VDD,          1.37% VDD,          no higher than 1.1
                               1.28% VSS           1.35% VSS           (1.31%, 1.29%):
                                                                       missed
port registers from the clk    within 16.9 ps      within 23.2 ps      at most 55.6 ps
mean, SS
mutants, design's own bench    29 of 30, 19 of 20  29 of 30, 19 of 20  no lower than 1.1
coverage, lines and branches   99.9%, 99.6%        99.9%, 99.6%        no lower than 1.1
synthesized cells, no SRAMs    91,658              93,744              recorded
cell area                      19,529 um2          19,750 um2          recorded
signal wire                    1,421,810 um        1,447,020 um        recorded
timed endpoints                108,996             109,432             recorded
============================== =================== =================== ==================

Setup and hold by corner were read from the command's timing tables under
``timing/MODE/CORNER``, as the worst of each. The worst setup at SS runs from
the ring node's ``ring_inject_bank`` to ``u_ring_cdc.core_inject_bank``,
under the crossing's 1.0 ns maximum delay, and the worst hold at FF is at
the inputs of poison SRAM 1 from ``u_poison.gather_record``, as on final-11
at SRAM 0. The flow read that hold at +12.0 ps, 4.7 ps better. The port
register farthest from the ``clk`` mean is the reset controller's
``state[1]``, 23.2 ps after it at SS. The hold margins under the port
budgets come from the hand-off read-back; the smallest are 34.5 ps at SS, at
the request 1 inputs, and 24.4 ps at FF, at the ring inputs. The equivalence
of RTL and final netlist rests on a proof for all but 13 of 81,073 compare
points, which rest on 20,000 random cycles. The DRC deck ran on 126 of the
die's 630 windows, and 164,641 markers lie in 13 rules that stock blocks
break too, against 12 rules on final-11; which rule was added was not looked
into. The drop check fed each rail over its 56 pin shapes on M7.

Power by class
--------------

From the instance table of the run's power check, with
``flow/power_breakdown.py`` of commit 9b336dd, which counts the channel
repeaters among the repair buffers. The tables by unit, class, flavour,
stage, hold pin, clock gate and macro are in
`full-17/power-tables.rst <full-17/power-tables.rst>`_. The instance table
holds the macros' Liberty power, 11.05 mW, but not the fixed 46 mW that the
sign-off's power settings add for them.

================================ ============== ==============
class                            final-11 (mW)  final-13 (mW)
================================ ============== ==============
macros' Liberty                  11.02          11.05
flops                            5.43           5.57
clock buffers and inverters      4.98           4.74
other logic                      3.17           3.54
repair buffers                   2.16           2.41
clock gates                      0.20           0.19
hold cells                       0.20           0.20
all instances                    27.15          27.70
================================ ============== ==============

The layout holds 12,964 hold cells against 16,334 on final-11, drawing the
same 0.20 mW. The tracker, with its rotation masks and ready-edge counts,
draws 4.24 mW, the most of any unit.

full-14: whole sign-off of the layout with the 16-flit holds, recorded
======================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 989aad9 with an empty build folder. Make built the layout of run
final-11 and the hand-off views, and the project's own checks passed, each
with its fault run: the floorplan, the GDS, the scan shift through the nine
chains, the four-state reset check (19 of 19 outputs), and the hand-off read-back
with 91 of 91 items and 14 of 14 damaged views caught. The sign-off
command then passed every check. Its lines are in ``full-14/verdict.txt``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  slack        36 of 36 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 3830 s
   PASS  routing      6 of 6 items passed, 4386 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 hour 41 minutes, 28 minutes of them before the sign-off command.
Its ``runs/signoff.csv`` is committed with this record.

Runs full-12 and full-13 came first. Full-12 ran the same command from a
clean clone of commit f3f3fac and passed 26 checks before its machine was
shut down during the routing check. Full-13 ran it from a clean clone of
commit 10f22cb and gave SIGNOFF PASS with 28 checks passed in 1 hour 49
minutes, but its mutant check caught 27 of the 30 mutants over all modules
by the design's own 12 runs, which bind at a release. Commit ad8407d made
``m2_drain_snoop`` repeat the case of D5 in each tracker entry (run mut-9),
and full-14 is the sign-off of that bench. The three runs built the same
layout, with the same stage figures and the same pictures byte for byte,
and full-13 and full-14 read the same sign-off figures.

============================== =================== =================== ==================
figure                         full-11 (final-10)  full-14 (final-11)  bar for 1.2
============================== =================== =================== ==================
power at SS, workload          71.6 mW             73.2 mW             at most 82.5 mW
standard cells' share          14.6 mW             16.1 mW             recorded
setup at SS, ``func``          +100.0 ps           +71.2 ps            at least +50 ps
setup at TT and FF, ``func``   +230.4, +301.9 ps   +221.1, +298.1 ps   positive
setup at SS, ``shift``         +772.2 ps           +788.9 ps           positive
hold at SS, TT, FF             +29.9, +20.1,       +31.9, +20.7,       at least +9 ps
                               +9.5 ps             +10.3 ps            at FF
hold under the port budgets,   31.2 ps             19.1 ps             at least 6 ps
request 0 inputs, FF
sign-off drop, workload        1.29% VDD,          1.30% VDD,          no higher than 1.1
                               1.27% VSS           1.28% VSS           (1.31%, 1.29%)
port registers from the clk    within 17.9 ps      within 16.9 ps      at most 55.6 ps
mean, SS
mutants, design's own bench    29 of 30, 17 of 20  29 of 30, 19 of 20  no lower than 1.1
coverage, lines and branches   99.9%, 99.6%        99.9%, 99.6%        no lower than 1.1
synthesized cells, no SRAMs    86,332              91,658              recorded
cell area                      17,863 um2          19,529 um2          recorded
signal wire                    1,289,330 um        1,421,810 um        recorded
timed endpoints                99,260              108,996             recorded
============================== =================== =================== ==================

Setup and hold by corner were read from the command's timing tables under
``timing/MODE/CORNER``, as the worst of each. The worst setup at SS runs from
``req0_flit`` to ``u_ingress[0].new_dead``, and the worst hold at FF is at
the inputs of poison SRAM 0 from ``u_poison.gather_record``. The hold margins
under the port budgets come from the hand-off read-back. The smallest is
10.2 ps at SS at the request 0 inputs, against 57.3 ps on final-10, and the
cause of the drop was not looked into. The equivalence of RTL and final
netlist rests on a proof for all but 13 of 80,746 compare points, which
rest on 20,000 random cycles. The drop check fed each rail over its 56 pin
shapes on M7.

Power by class
--------------

From the instance table of the run's power check, with
``flow/power_breakdown.py``. The tables by unit, class, flavour, stage, hold
pin, clock gate and macro are in
`full-14/power-tables.rst <full-14/power-tables.rst>`_. The instance table
holds the macros' Liberty power, 11.02 mW, but not the fixed 46 mW that the
sign-off's power settings add for them.

================================ ============== ==============
class                            final-10 (mW)  final-11 (mW)
================================ ============== ==============
macros' Liberty                  11.01          11.02
flops                            5.19           5.43
clock buffers and inverters      4.09           4.98
other logic                      3.09           3.17
repair buffers                   1.87           2.16
clock gates                      0.19           0.20
hold cells                       0.17           0.20
all instances                    25.60          27.15
================================ ============== ==============

The RTL with the mends of D5 and D6 holds 26,403 flops against 23,983, most
of the new ones in the 16-flit holds. The holds' clock gates pass almost no
edge under the workload (0.0% to one decimal), so the holds draw little more
than their leakage. The clock trees grew from 4.09 to 4.98 mW, and the
repair buffers from 1.87 to 2.16 mW. Of the layout's 125,281 instances,
35,343 were added after synthesis, drawing 7.3 mW. SLVT cells, 5.2% of the
instances, draw 1.35 mW.

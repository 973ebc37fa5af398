full-11: whole sign-off of the mended RTL from a clean clone, recorded
======================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 5deb9da with an empty build folder. Make built the layout of run
final-10 and the hand-off views, and the project's own checks passed, each
with its fault run: the floorplan, the GDS, the scan shift through the nine
chains, the four-state reset check (19 of 19 outputs), and the hand-off
read-back with 91 of 91 items and 14 of 14 damaged views caught. The sign-off
command then passed every check. Its lines are in ``full-11/verdict.txt``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1952 s
   PASS  ir           2 of 2 items passed, 3175 s
   PASS  routing      6 of 6 items passed, 3948 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 hour 43 minutes, 30 minutes of them before the sign-off
command. Its ``runs/signoff.csv`` is committed with this record.

============================== =================== =================== ==================
figure                         full-10 (final-8,   full-11 (final-10,  bar for 1.2
                               before the mends)   mended RTL)
============================== =================== =================== ==================
power at SS, workload          71.3 mW             71.6 mW             at most 82.5 mW
standard cells' share          14.3 mW             14.6 mW             recorded
setup at SS, ``func``          +81.0 ps            +100.0 ps           at least +50 ps
setup at TT and FF, ``func``   +216.0, +277.7 ps   +230.4, +301.9 ps   positive
setup at SS, ``shift``         +684.8 ps           +772.2 ps           positive
hold at SS, TT, FF             +15.9, +16.9,       +29.9, +20.1,       at least +9 ps
                               +11.6 ps            +9.5 ps             at FF
sign-off drop, workload        1.14% VDD,          1.29% VDD,          no higher than 1.1
                               1.12% VSS           1.27% VSS           (1.31%, 1.29%)
port registers from the clk    within 21.0 ps      within 17.9 ps      at most 55.6 ps
mean, SS
mutants, design's own bench    29 of 30, 18 of 20  29 of 30, 17 of 20  no lower than 1.1
coverage, lines and branches   99.9%, 99.5%        99.9%, 99.6%        no lower than 1.1
synthesized cells, no SRAMs    82,107              86,332              recorded
cell area                      17,313 um2          17,863 um2          recorded
signal wire                    1,257,950 um        1,289,330 um        recorded
timed endpoints                96,952              99,260              recorded
============================== =================== =================== ==================

Setup and hold by corner were read from the command's timing tables under
``timing/MODE/CORNER``, as the worst slack over the path groups of each. Hold
is the same in both modes; the worst at FF is a scan input in bank 3's queue.
The worst setup at SS is ``u_ingress[0].new_dead``. The mutant check's
survivors are 12, 95, 97 and 100, as on run func-5, so the control share
falls short of 1.1's 18 of 20; the README gives why mutant
100 survives. The equivalence of RTL and final netlist rests on a proof for
all but 11 of 73,486 compare points, which rest on 20,000 random cycles.
The drop check fed each rail over its 56 pin shapes on M7.

Power by class
--------------

From the instance table of the run's power check, with
``flow/power_breakdown.py``. The tables by unit, class, flavour, stage, hold
pin, clock gate and macro are in
`full-11/power-tables.rst <full-11/power-tables.rst>`_. The instance table
holds the macros' Liberty power, 11.01 mW, but not the fixed 46 mW that the
sign-off's power settings add for them.

================================ ============== ==============
class                            final-8 (mW)   final-10 (mW)
================================ ============== ==============
macros' Liberty                  10.97          11.01
flops                            4.97           5.19
clock buffers and inverters      4.15           4.09
other logic                      2.98           3.09
repair buffers                   1.88           1.87
clock gates                      0.18           0.19
hold cells                       0.19           0.17
all instances                    25.31          25.60
================================ ============== ==============

The mended RTL holds 23,983 flops, against 23,400 before the mends (run final-7). Of the layout's 114,795
instances, 29,553 were added after synthesis, drawing 6.1 mW, two thirds of
it in the clock trees. LVT cells draw 13.3 mW and SLVT cells, 4.6% of the
instances, 1.3 mW.

full-10: whole sign-off of final-8 from a clean clone, recorded
================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 7ce8ce6 with an empty build folder, on a new machine after run
full-9 had stopped with its own. The commit holds the RTL of fb7dafe and the
layout scripts of adbeeb9. Make built the layout of run final-8 byte for
byte: the GDS (SHA-256 ``3c3332c205c1e856``) and the DEF
(``9e057d7cdb76cd68``) equal those of final-8 and full-9, and the pictures
``layout.png``, ``ir_vdd.png`` and ``ir_vss.png`` equal those committed
from full-9. The hand-off views were written and the project's own checks
passed, each with its fault run: the floorplan, the GDS, the scan shift
through the nine chains, the four-state reset check, and the hand-off
read-back with 91 of 91 items and 14 of 14 damaged views caught. The sign-off
command then passed every check. Its lines are in ``full-10/verdict.txt``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4475 s
   PASS  routing      6 of 6 items passed, 9768 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 3 hours 59 minutes, 76 minutes of them before the sign-off
command. Its ``runs/signoff.csv`` is committed with this record, and the
release run of 1.2 compares against it.

============================== =================== =================== ==================
figure                         release 1.1, full-7 full-10             bar for 1.2
============================== =================== =================== ==================
power at SS, workload          86.8 mW             71.3 mW             at most 82.5 mW
standard cells' share          15.1 mW             14.3 mW             recorded
setup at SS, ``func``          +83.2 ps            +81.0 ps            at least +50 ps
setup at TT and FF, ``func``   +233.8, +289.4 ps   +216.0, +277.7 ps   positive
setup at SS, ``shift``         +815.4 ps           +684.8 ps           positive
hold at SS, TT, FF             +19.0, +17.1,       +15.9, +16.9,       at least +9 ps
                               +10.5 ps            +11.6 ps            at FF
sign-off drop, workload        1.31% VDD,          1.14% VDD,          no higher than 1.1
                               1.29% VSS           1.12% VSS
mutants, design's own bench    29 of 30, 18 of 20  29 of 30, 18 of 20  no lower than 1.1
coverage, lines and branches   99.9%, 99.5%        99.9%, 99.5%        no lower than 1.1
synthesized cells, no SRAMs    81,317              82,107              recorded
cell area                      17,281 um2          17,313 um2          recorded
signal wire                    1,184,163 um        1,257,950 um        recorded
timed endpoints                96,932              96,952              recorded
============================== =================== =================== ==================

The figures of the sign-off command are those of ``signoff run --only
timing,power,ir`` on final-8, which ran outside a whole sign-off. Setup
and hold by corner were read from the command's reports under
``timing/MODE/CORNER``, as the worst slack over the path groups of each.
The hold margins under the port budgets of the hand-off read-back are those
of final-8: 32.57 ps at the request 0 inputs at FF, and 28.94 ps at the
smallest, at the response 0 inputs. The survivors of the mutant check are
12, 95 and 97, as on release 1.1, and run proof-2 proved all three to change
no port on this RTL. The equivalence of RTL and final netlist rests on a
proof for all but 14 of 71,737 compare points, which rest on 20,000 random
cycles, as on 1.1.

Power by class
--------------

From the instance table of the run's power check, with
``flow/power_breakdown.py``. The tables by unit, class, flavour, stage, hold
pin, clock gate and macro are in
`full-10/power-tables.rst <full-10/power-tables.rst>`_. The instance table
holds the macros' Liberty power, 10.97 mW, but not the fixed 46 mW that the
sign-off's power settings add for them.

================================ ============== ==============
class                            final-5 (mW)   final-8 (mW)
================================ ============== ==============
macros' Liberty                  25.71          10.97
flops                            5.04           4.97
clock buffers and inverters      4.83           4.15
other logic                      3.07           2.98
repair buffers                   1.77           1.88
clock gates                      0.17           0.18
hold cells                       0.20           0.19
all instances                    40.78          25.31
================================ ============== ==============

The SRAM clock gates (*Design review*, R10) give 14.7 mW of the 15.5 mW
saved. The clock trees give 0.68 mW, with 2,886 buffers and inverters
against 4,231 on final-5. The standard cells draw 14.3 mW against 15.1 mW.
Of the layout's 111,890 standard cells, 31,609 were added after synthesis,
drawing 6.2 mW, two thirds of it in the clock trees. The 15,260 hold cells
draw 0.19 mW, and most of them pad scan inputs launched from another clock
net. LVT cells draw 13.1 mW and SLVT cells, 6.0% of the instances,
1.3 mW.

Continuous integration
----------------------

Run ci-9 ran ``.ci/run`` with an empty ``HOME`` on a clean clone of commit
eac8c42 beside this run, on the same machine: 7 of 7 steps passed in 987 s.

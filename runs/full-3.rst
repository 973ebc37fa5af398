full-3: whole sign-off from a clean checkout, with a verdict
============================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 5ac2516 with an empty build folder. It built the layout of run
final-2 (the same DEF checksum) to GDS and the hand-off views in 17 minutes,
passed the project's own checks with each of their fault runs failing as it
must, and then ran the sign-off command, which gave a verdict after about
2 hours (7,391 s, the routing check last). The lines it printed are kept in
``full-3/verdict.txt``.

.. code-block:: text

   SIGNOFF FAIL prs_slice (not signed off): 26 passed; failed: mutants, record; open: drc;
   not applicable: frozen, antenna, rebuilt, levels, faults

============ ========= ============================================================
check        result    figures
============ ========= ============================================================
lock         pass      2 of 2
size         pass      2 of 2, 81,480 cells against the locked count
structure    pass      6 of 6
design       pass      14 of 14
bench        pass      16 of 16, the 12 runs of the sign-off's bench
coverage     pass      3 of 3, two items unreached
equiv        pass      6 of 6
placement    pass      4 of 4
crossings    pass      8 of 8
gatesim      pass      24 of 24
rtl          pass      7 of 7, 12 of 71,676 compare points by 20,000 random cycles
mutants      fail      24 of 30 (80%, 85% needed) and 14 of 20 caught
lvs          pass      7 of 7
drc          open      3 of 4, rule M4.S.2, 130 markers in 126 of 630 windows,
                       listed in ``signoff/pending``
grid         pass      7 of 7
electrical   pass      13 of 13
parasitics   pass      3 of 3
slack        pass      36 of 36
corners      pass      11 of 11
power        pass      4 of 4, 85.1 mW with the workload's activity
macros       pass      11 of 11
exceptions   pass      3 of 3
constrained  pass      19 of 19
clocks       pass      16 of 16
sdc          pass      23 of 23
ir           pass      2 of 2, 1.62% on VDD and 1.66% on VSS of 0.63 V
routing      pass      6 of 6
goals        pass      3 of 3
record       fail      the pending row for the missing record had nothing left
                       to hold, since this run wrote ``runs/signoff.csv``
============ ========= ============================================================

Worst slacks in ps, from the sign-off's reports:

====== ======= ======= ======= =======
mode   setup   setup   hold    hold
       SS      FF      SS      FF
====== ======= ======= ======= =======
func   +99.3   +290.0  +21.9   +6.1
shift  +822.0  +906.2  +21.9   +6.1
====== ======= ======= ======= =======

After the run
-------------

The two failures were dealt with on the tree that landed, with no new whole
run. The bench was strengthened against the surviving mutants (commit
3761dc8): the mutant check then caught 27 of 30 and 16 of 20 (run mut-2), CI
passed it again (run ci-2), and coverage and gate simulation passed on the
new bench (run func-4). The pending row for the record was removed.

``runs/signoff.csv`` was written by the sign-off command's ``--record`` in
this run. Since ``c4_hot_bank`` then changed, its bench figures were written
again by a run of ``bench`` alone with ``--record`` on commit 40ac1eb, which
changed only ``bench_hot_walk_cycles`` from 8,928 to 11,407. The other
figures are this run's.

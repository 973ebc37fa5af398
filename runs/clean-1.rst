clean-1 and audit-1: the first run from a clean checkout, and the timing audits
==============================================================================

Run clean-1 was ``make signoff`` in a fresh clone of commit 9a5ca76, with an
empty build folder and the RTL of the freeze (commit 08268d4). The layout was
built to GDS and the hand-off views in about 17 minutes, and the project's
own checks passed, each of their fault runs failing as it must. The sign-off
command then passed the 19 checks below before the run was stopped after
61 minutes, since the RTL was being changed for the second plan review and
a verdict on the old RTL would not have been kept. ``lock`` was not compared,
because the clone had no copy of the locked files beside it.

.. code-block:: text

   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 98 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  crossings    8 of 8 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  rtl          6 of 6 items passed, 867 s
   PASS  power        4 of 4 items passed, 1646 s
   PASS  placement    4 of 4 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 1701 s
   PASS  grid         7 of 7 items passed, 1932 s
   PASS  mutants      2 of 2 items passed, 3322 s
   PASS  electrical   13 of 13 items passed, 3491 s
   PASS  parasitics   3 of 3 items passed, 3508 s
   PASS  corners      11 of 11 items passed, 3516 s
   PASS  slack        36 of 36 items passed, 3517 s
   PASS  macros       11 of 11 items passed, 3663 s

Run audit-1 ran the checks that full-2 had not reported, with
``--only sdc,constrained,exceptions,clocks,routing,antenna,goals,levels,faults``
on the layout of full-2 (commit f9fcbb5). The four timing audits took 74
minutes, routing 88:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4427 s
   PASS  constrained  19 of 19 items passed, 4429 s
   PASS  clocks       16 of 16 items passed, 4430 s
   PASS  sdc          23 of 23 items passed, 4431 s
   PASS  routing      6 of 6 items passed, 5285 s
   ERROR goals        0 of 3 items passed, 0 s

``goals`` reads the bench's figures, which a run without ``bench`` does not
measure, so its error is expected there. ``antenna`` does not apply, since
the kit has no antenna rules.

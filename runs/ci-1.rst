ci-1: continuous integration from an empty build folder
=======================================================

The CI run of commit c307ea1 was started from an empty build folder on four
threads. All six steps passed, in 1,255 s (21.0 minutes) in all:

.. code-block:: text

   ci: function passed in 555 s
   ci: flow passed in 57 s
   ci: placement gate passed in 45 s
   ci: floorplan check passed in 13 s
   ci: equivalence passed in 43 s
   ci: early sign-off passed in 542 s
   ci: 6 passed, 0 failed

The function sign-off (lock, design, bench, mutants) gave a PARTIAL verdict,
which CI takes as a pass, since the other checks were not asked for. The
testbench passed 16 of 16 items, with the workload figures
``requests_per_kcycle`` 2000, ``walk_cycles`` 1226 and a response occupancy of
61%, and a lookup latency of 7 cycles. The mutants took 552 s:

================= ================= =========== ==========
mutant set        caught            bar         survivors
================= ================= =========== ==========
all               27 of 30, 90%     85%         3
control           18 of 20, 90%     70%         2
================= ================= =========== ==========

The survivors are an inverted parity error flag of one bank, the inject
request of the ring crossing held high or with its clear condition inverted,
the inject-used flag of bank 7 stuck at 0, and the poison-buffer room flag of
bank 7 stuck at 1. Four of the five lie in the parity error and inject logic
and one in the poison-buffer room. They are left for better tests.

The placement gate passed every item on the placed database and failed, as it
must, on each of its seven damaged inputs. The floorplan check passed 18 of 18
and failed on a rotated macro and on swapped pins. The placed netlist was
proved equal to the RTL, and the early sign-off passed its five checks on the
placed DEF:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 28 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 540 s
   PASS  sdc          23 of 23 items passed, 541 s

Nearly all of the time goes to the mutants and the early sign-off, 1,094 s of
1,255 s. Both run on four threads.

review-2: the cases of the second plan review
=============================================

The second reading of the plan gave six cases, R1 to R6 of the design review.
Each got a directed testbench run and a check that every run makes, and the
protocol models got a property and a fault switch for each case they can
reach. Three cases failed on the frozen RTL of commit 08268d4 and were fixed
in commit 930e108, which is the reason for the RTL change after the freeze.

Before the fix
--------------

Run bench-2a: the testbench of commit 79f0f7b on the RTL of commit 08268d4,
in Verilator. The three runs of the built parts failed, and the three runs of
the agent rules passed:

.. code-block:: text

   c1_stalled_poison  txn 9 (read shared by agent 0, line 0x15e145) was granted at 416,
                      before the poison record of its dead owner 28 left
   c2_ungranted       poison record for line 0x1901e1, agent 28, source 1 is not expected
   c4_hot_bank        no done report within 12240 cycles of the accept
   c3_evict_retry     BENCH PASS, and with +break_c3: agent 1 sends its evict again
   c5_ack_buffer      BENCH PASS, and with +break_c5: no transfer for 2000 cycles, 4018 snoops refused
   c6_exclusive_clean BENCH PASS, and with +break_c6: agent exclusive write, then poison lost

core_reset, ring_reset, backpressure, random1 and random2 also failed there,
since the frozen RTL grants a read of a dead owner's modified line at once,
poisoned, and poisons lines whose requester was never granted.

After the fix
-------------

Run bench-2: all 18 runs on the RTL of commit 930e108 in Verilator, 17 s of
simulation, all BENCH PASS. The random run passed with seeds 3 to 14 as well.
In ``c4_hot_bank`` both request ports carry a flit every cycle to one bank,
and the walk ended 8,254 to 8,417 cycles after the accept.

Run model-2: the Murphi models of the same commit.

============ ============ ========== ========
model        states       time       result
============ ============ ========== ========
messages     7,245,661    256 s      pass
pipeline     3,044,624    82 s       pass
============ ============ ========== ========

Every fault switch failed as required (13 runs, 10 min 31 s), among them the
new ``PoisonNotAwaited`` and ``UngrantedPoisoned`` in both models,
``SilentUpgrade``, and ``EvictResent`` in place of ``EvictRetried``. The
message model's run is close to its 300 s limit on a loaded machine.

Cost
----

Synthesis of commit 930e108 gave 81,490 cells and 23,383 registers, against
72,266 and 22,279 at the freeze. The walk-set compare in the tracker is about
2,000 cells of it, and the record numbers about 190 cells a bank. With every
flop at scan-flop area and the taps, the frozen outline would have started at
49.3%, so the outline was derived again at 47% from this netlist: a core of
342.792 x 171.450 um, 635 rows.

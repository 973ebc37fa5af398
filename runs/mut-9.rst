mut-9: the dead-owner decision in each tracker entry
====================================================

Run mut-8 ran the sign-off command's mutant check alone
(``signoff run signoff/prs_slice.toml -j 4 --only mutants``) on commit
10f22cb, the RTL with the mends of D5 and D6 (*Design review*). It passed
its bars, but the design's own 12 runs, which bind at a release, caught 27
of the 30 mutants over all modules and 19 of the 20 in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 689 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/ring_cdc.sv:161: ... in the logic of u_ring_cdc.core_inject_req
           note: survivor 17 (all): rtl/txn_tracker.sv:589: '~scanning' inverted, in the logic of u_tracker.g_entry[17].owner_decided
           note: survivor 19 (all): rtl/txn_tracker.sv:590: '~owner_acked' inverted, in the logic of u_tracker.g_entry[21].owner_decided
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/ring_cdc.sv:162: ... in the logic of u_ring_cdc.core_inject_req

Mutants 17 and 19 sit in the logic of one tracker entry each, 17 and 21.
``d5_ack_dirty_reset`` opens its reads with no other transaction in the
tracker, so they take the lowest entries, and none of the 12 runs lets a
dead modified owner's snoop wait through a domain reset. Copies made by hand
that change the same term in every entry fail ``d5_ack_dirty_reset``, which
is why run bench-13 took them as caught.

Commit ad8407d adds 64 rounds of the D5 case to the end of
``m2_drain_snoop``: before the read, 0 to 31 live reads of lines that
live agents own are open on its port, so that it takes each entry in turn
(*Verification*, "Testbench runs"). The run takes 3.2 s in Verilator, and all
30 runs of ``make bench-verilator`` pass, in 63.9 s together.

Run mut-9 ran ``--only bench,coverage,mutants`` on commit ad8407d:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 499 s
           note: lines: 99.9% by the design's own bench alone, which is what binds at a release
           note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1037 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/ring_cdc.sv:161: ... in the logic of u_ring_cdc.core_inject_req
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/ring_cdc.sv:162: ... in the logic of u_ring_cdc.core_inject_req

The two survivors left are those of the ring crossing's inject request,
proved to change no port (run proof-3). The draw is the same as mut-8's.

With the simulator, ``m2_drain_snoop`` of commit ad8407d was also run on
three other RTL trees:

=========================================== ===================================================
RTL                                         result
=========================================== ===================================================
mutant 17 made by hand (entry 17 alone)     fails: round 134, the read in entry 17, gets a
                                            poisoned grant and the line a record, although
                                            the ack dirty was accepted at A + 16
mutant 19 made by hand (entry 21 alone)     fails: no done report within 6,000 cycles of the
                                            reset request
commit b2c5b37, before the mends of D5, D6  fails from round 100 on, 22 errors: a record for
                                            a line whose owner's ack dirty came at A + 16
=========================================== ===================================================

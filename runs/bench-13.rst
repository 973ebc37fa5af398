bench-13: a dead owner's acknowledge at the reset, and the port hold
=====================================================================

Two defects were seen at the ports of the RTL of commit b2c5b37, the RTL of
layout final-10 (*Design review*, D5 and D6).

A dead owner's ack dirty accepted at the reset accept
------------------------------------------------------

Agent 14 holds 0x128e028 (bank 0, set 5) modified and is snooped for live
agent 25's read unique. Its ack dirty was accepted at the edge at which the
reset of its domain was accepted. The tracker matched acknowledges by the
vector alone, and the mask reached the entry in the same cycle in which the
acknowledge cleared the owner from it, so the entry judged the owner lost.
A later acknowledge was dropped by the fence. Either way the tracker queued
a record over data that memory held and poisoned the grant. Commit 9716001
lets acknowledges through the fence, matches an acknowledge by the entry's
modified owner as well, lets it win over the mask in the same cycle, and
makes the owner decision wait for the end of the tracker's scan, so that an
acknowledge accepted by edge 32 after the accept counts.

.. code-block:: text

   ERROR cycle 652 (724.9 ns) [poison cause] d5 round 0: poison record for line 0x000128e028 (bank 0 set 5)
     naming agent 14, source 8, left at 366, though its owner 14 sent ack dirty, accepted at 351 (A+0), and
     the reset of domain 3 was accepted at A = 351
   ERROR cycle 652 (724.9 ns) [poison cause] d5 round 0: the read unique of line 0x000128e028 (bank 0 set 5)
     got grant modified poisoned at 370, though its modified owner 14 wrote the data back, ack dirty
     accepted at 351 with the reset at 351

Both protocol models now require that no record is made over written-back
data and that a poisoned grant reads poisoned memory (run model-3). The old
message model accepted either outcome for an acknowledge still in its
channel at the reset.

A request port not ready under the workload
-------------------------------------------

Run bench-11w had left 1 to 5 cycles with a request port not ready on 4 of
8 seeds over 60,000-cycle windows. A probe of the hold of 8 flits on seed
21, the one seed of 100 that still failed, showed the cause. From cycle
53,046 to 53,064 bank 4's queue stayed at 7 entries while both ports kept
sending to it, because each lookup that changes its set takes two SRAM
cycles, a read and a write-back. The holds of both ports rose to 6 and 7
flits, and at 7 port 0's ready fell for one cycle. The hold drains only in
cycles whose flit needs no bank, mainly acknowledges, so each burst leaves
it fuller.

.. code-block:: text

   P 53060 | i0 rdy 1 acc 1 nb 1 cnt 6 cv 1 cr 0 cb 4 room 0 ... | i1 ... cnt 6 ... cb 5 room 1 | q 00070001
   P 53061 | i0 rdy 0 acc 0 nb 1 cnt 7 cv 1 cr 0 cb 4 room 1 ... | i1 ... cnt 6 ... cb 7 room 1 | q 00070100

========================================= ===================================
``workload +window=60000``                seeds with a request port not ready
========================================= ===================================
hold of 2, commit b2c5b37                 4 of seeds 1, 2, 4, 8 (1, 1, 1 and
                                          5 cycles)
hold of 4                                 1 of seeds 1, 2, 4, 8 (3 cycles)
hold of 8                                 1 of seeds 1 to 100 (1 cycle)
hold of 16, commit 9716001                0 of seeds 1 to 200; seed 21's
                                          holds reach 7 flits
========================================= ===================================

Commit 9716001 keeps 16 decided flits behind each port register. Every
walk of the 200 windows ended within 1,600 cycles, and every window carried
2,000 flits per 1,000 cycles (one run rounds 1,999.98 down to 1,999 and is
one of the failing hold-of-8 windows).

Runs
----

=========== ======================================================================
run         result
=========== ======================================================================
bench-13    commit ec05cf4 (RTL of 9716001): the 28 runs of
            ``make bench-verilator`` pass in 38.6 s, and ``d5_ack_dirty_reset``
            (2.5 s) and ``d6_ready_workload`` (28.7 s) pass; ``random`` seeds 1
            to 24, ``workload +window=60000`` seeds 1 to 8 and
            ``d6_ready_workload`` seeds 1 to 8 pass
bench-13m   the new bench on the RTL of commit b2c5b37: ``d5_ack_dirty_reset``
            fails from round 0 (ack dirty at A) to round 4 (A + 3), where the
            run stops at 20 errors, and passes round 1 (A - 1);
            ``d6_ready_workload`` fails its held-queue part on seeds 1 to 8
            and its windows on 7 of 8 seeds (25.3 s)
bench-13w   the table above
model-3     commit e270f24: both models pass, the message model with
            2,310,484 states in 59 s and the pipeline model with 3,969,699
            states in 81 s, and each of the 20 fault runs fails as listed,
            the new ``FenceDropsAck`` and ``AckNotAwaited`` with a poison
            record for a line its agent wrote back
func-9      ``signoff run --only lock,design,bench`` on commit 9cd2a28 with the
            doc changes of f3f3fac: 16 of 16 bench items pass, 2,000 flits per
            1,000 cycles, walk 1,213 cycles, latency 7 cycles, one-bank walk
            9,333 cycles
=========== ======================================================================

Not checked: no run sends a dead owner's acknowledge after A + 32, so the
rule that it is counted as unmatched and may find the record queued rests on
the RTL's reading alone. The reference model also changes the counts it
expects for ``random1`` and ``random2``, so those two runs fail on the RTL
of commit b2c5b37 as well, on the fence and unmatched counters.

bench-14: the dead owner's window at a held port, and the grant rotation
==========================================================================

Two defects were seen at the ports of the RTL of commit 8acf695, the RTL of
layout final-11 (*Design review*, D7 and D8).

A dead owner's acknowledge kept out by the slice's own port
-----------------------------------------------------------

Agent 21 holds 0x1770981 (bank 1, set 48) modified, and live agent 11's
read unique of it on port 1 snoops agent 21. With both response ports held,
reads of other lines of the open set are retried, the retries cannot leave,
and port 1's retry buffer and hold fill, so ``req1_ready`` falls. Agent 21's
ack dirty waits first at port 1 when the reset of domain 5 is accepted at A.
The tracker decided on the dead owner when its scan ended, 33 edges after
the accept, whether or not the ports could take a flit in that time:

.. code-block:: text

   ERROR cycle 1911 [poison cause] d7 round 0: poison record for line 0x0001770981 (bank 1 set 48)
     naming agent 21, source 8, left at 414 (A+40), though its owner 21 sent ack dirty, which port 1
     held back while not ready and accepted at 438 (A+64)
   ERROR cycle 1911 [poison cause] d7 round 0: the read unique of line 0x0001770981 (bank 1 set 48)
     got grant modified poisoned at 436, though its modified owner 21 wrote the data back, ack dirty
     accepted at 438 (A+64)

Commit d84fccc counts, for each request port, the edges after the accept at
which the port is ready, and closes the window one edge after both counts
reach 32. With both ports ready throughout this is edge 33, as before, and
``d5_ack_dirty_reset`` gives the same rounds. On the mended RTL the ack dirty
is accepted at A + 64, at port 1's second ready edge, and the line keeps no
record:

.. code-block:: text

   d7 round 0: read unique of line 0x0001770981 (bank 1 set 48) by agent 11, owner 21, reset accepted
     at A = 374, ack dirty accepted at 438 (A+64, port 1 ready at 2 edges since A), records none,
     grant modified at 443 (A+69), done at 684 after 310 cycles
   d7 round 2: read unique of line 0x0001770981 (bank 1 set 48) by agent 11, owner 21, reset accepted
     at A = 3330, no acknowledge, records 1, the last from source 8 naming agent 21 at 3432 (A+102),
     grant modified poisoned at 3436 (A+106), done at 3663 after 333 cycles

Grants passed over for good
---------------------------

``d8_grant_rotation`` keeps four reads of each of the 32 agents outstanding
over 8,192 lines, mostly read unique, so most reads snoop and the tracker
holds all 32 entries most of the time. The grant register took the
lowest-numbered entry with a ready grant, and under this load some entry is
nearly always ready, so the highest entries waited for thousands of cycles.
The walker keeps off the sets of open entries, so a domain reset waited with
them:

.. code-block:: text

   ERROR cycle 4591 [read answer] the read unique of line 0x0000003c0f (bank 7 set 129) by agent 23,
     accepted on port 1 at 3590, has no grant or retry 1001 cycles later
   ERROR cycle 20543 [walk time] d8: no done report within 12240 cycles of the reset of domain 0,
     accepted at 8302; 36 reads were not answered within 1000 cycles of their accept, 2 of them are
     still unanswered

The tracker's poison and scrub registers chose by entry number in the same
way. Commit d84fccc lets each of the three rotate past the entry it loaded
last. The other choices between waiting requesters were already round robin
(the bank results into the tracker, the sources of the response ports and
of the poison queue) or alternate between the ports.

=============== =============================== ===============================
seed            RTL of commit 8acf695           RTL of commit d84fccc
=============== =============================== ===============================
1               fails; no done report within    longest response 98 cycles,
                12,240 cycles, 36 reads late    walk 675 cycles
2 to 8          fails; 15 to 24 reads late on   longest response 94 to 130
                each, the longest 2,670 to      cycles, walks 613 to 740
                8,844 cycles; walks 1,499 to    cycles
                5,819 cycles
=============== =============================== ===============================

Runs
----

=========== ======================================================================
run         result
=========== ======================================================================
bench-14    commit d6950dd (RTL of d84fccc), in the simulator: the 32 runs of
            ``make bench`` pass; ``d8_grant_rotation`` seeds 2 to 8 pass
bench-14m   the bench of commit d6950dd on the RTL of commit 8acf695:
            ``d7_ack_port_held`` fails in all four rounds, the two rounds
            with the ack dirty on the record and the poisoned grant and the
            two control rounds on a grant before both ports had been ready
            at 32 edges; ``d8_grant_rotation`` fails on seeds 1 to 8
=========== ======================================================================

Not checked: the protocol models were not run again. Their windows count
every cycle, since their request ports are never held not ready, and they
check safety alone, so a grant passed over for good is outside what they
find. No analytic bound on the response time of a read under any load is
derived; the 1,000 cycles of *Interface* rest on these runs.

Mutants
-------

Run mut-10 ran ``signoff run signoff/prs_slice.toml -j 4 --only
bench,coverage,mutants`` on commit 290bcbc. The mended RTL gives a new draw:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 477 s
   PASS  coverage     3 of 3 items passed, 544 s
           note: lines: 99.9% by the design's own bench alone, which is what binds at a release
           note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1253 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/ring_cdc.sv:161: ... in the logic of u_ring_cdc.core_inject_req
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/ring_cdc.sv:162: ... in the logic of u_ring_cdc.core_inject_req

Survivors 12 and 97 are those of the ring crossing's inject request, proved
to change no port (run proof-3). Control mutant 95, described as the value
after ``if (core_rst)`` inverted in the logic of bank 6's ``pbuf_room2``, is
caught only by ``d8_grant_rotation``, which the design's own 12 runs do not
hold, so the design's own bench catches 18 of 20. With it, bank 6 stops
answering reads after the reset of domain 0 and the run ends on no transfer
for 6,000 cycles, for every Verilator seed tried (1 to 3).

Run proof-1 had taken this mutant for the flag's reset value set to 1, which
is redundant, and *Design review* listed it so. That change made by hand
passes ``d8_grant_rotation`` in the simulator. The flag held at its reset
value outside reset, made by hand in bank 6, fails the run at the same
cycles and lines as the sign-off's mutant:

.. code-block:: text

   ERROR cycle 9346 [read answer] the read unique of line 0x00000033a6 (bank 6 set 116) by agent 18,
     accepted on port 0 at 8345, has no grant or retry 1001 cycles later

So mutant 95 was a fault in every draw since release 1.0: a bank that never
has room for two records stops at the first set whose two ways hold lost
lines. ``c1_stalled_poison`` had such a set in bank 4 alone. Commit 4a1c0fa
gives it one in every bank, and the change made by hand in banks 0, 4 and 6
then fails that run with no done report.

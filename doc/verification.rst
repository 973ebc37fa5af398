Verification
============

Own checks
----------

Two checks stand beside the sign-off. The scan check shifts data through all
chains of the routed netlist, and the reset check
runs the RTL from an unknown state through both resets. Each has a second
target that runs it on a damaged input and passes only when the check fails
there. They run in the simulator on two threads and write to
``build/checks``.

======================= ========================================== ==========
target                  input                                      run time
======================= ========================================== ==========
``check-scan``          ``build/final/prs_slice.v`` and its chains about 17 s
``check-scan-fault``    two damaged copies of that netlist         about 32 s
``check-reset-x``       the RTL                                    under 1 s
``check-reset-x-fault`` the RTL with one reset removed             under 1 s
======================= ========================================== ==========

The scan check takes about 11 s of simulation and 0.5 GB. The rest of its time
goes to copying the netlist and writing the cell models.

Scan shift
~~~~~~~~~~

The netlist and ``build/final/scan_chains.txt`` are copied first, because the
flow can write new ones while the check runs. The netlist is simulated without
delays, with the PDK's cell models and the project's memory and clock-gate
models. The PDK ships typical RVT models only, so each LVT and SLVT cell is
given a copy of its RVT function under its LVT or SLVT name, written to the
build folder at run time.

``scan_en`` is held high and all other inputs low, and both clocks run, each
chain shifting on its clock. Every chain first receives zeros until it is full,
then a lone one, then an alternating run, each part longer than the chain, and
is shifted until all of it has come back. Each bit at ``scan_out`` must equal
the bit that entered exactly the chain's length of shifts earlier. Each scan
flop drives the chain from its inverting output, so the bit comes back
inverted when the length is odd. The lengths are taken from the chain list,
which must hold every scan flop of the netlist in consecutive positions.

One line is printed for each chain with its length and result. The check fails
when a chain is missing from the list, returns its data after any other number
of shifts, or gives a wrong or unknown bit. A failing line gives the first
wrong shift and, where the lone one came back, after how many shifts it did.

``check-scan-fault`` damages two copies of the netlist. In the first, the scan
inputs of two flops of chain 3 that stand 40 places apart are exchanged, so
the chain loses 40 flops and the flops between them close into a loop. In the
second, the scan input of one flop of chain 8 is left open. Each copy must
fail on the damaged chain alone.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-reset-x`` runs the testbench ``tests/reset_x_tb.sv``, which is separate
from the sign-off testbench. The RTL is simulated in four states, so all
registers and memory words start unknown. ``rst_n`` and ``ring_rst_n`` are held
low for eight ``ring_clk`` cycles with both clocks running, and each is
released at a falling edge of its clock. The block then idles for 400 ``clk``
cycles and must become ready. A little traffic follows: two ring reads and a
mask commit, seven reads on both request ports with a downgrade and an
invalidate that the testbench acknowledges, an evict, and a reset of domain 1
that poisons the line its agent held modified.

From the third edge of each clock after the resets are asserted, the outputs
are checked at each falling edge of their clock:

==================== ================================= ============
output               checked                           clock
==================== ================================= ============
``req0_ready``       each cycle                        ``clk``
``req1_ready``       each cycle                        ``clk``
``rsp0_valid``       each cycle                        ``clk``
``rsp1_valid``       each cycle                        ``clk``
``psn_valid``        each cycle                        ``clk``
``rstc_req_ready``   each cycle                        ``clk``
``rstc_done_valid``  each cycle                        ``clk``
``scan_out``         each cycle                        ``clk``
``ring_out_valid``   each cycle                        ``ring_clk``
``rsp0_flit``        while ``rsp0_valid`` is high      ``clk``
``rsp1_flit``        while ``rsp1_valid`` is high      ``clk``
``psn_data``         while ``psn_valid`` is high       ``clk``
``rstc_done_domain`` while ``rstc_done_valid`` is high ``clk``
``ring_out_data``    while ``ring_out_valid`` is high  ``ring_clk``
==================== ================================= ============

An output that is unknown or floating in a checked cycle fails the check, and
the message names the output and the cycle. The check also fails when the
traffic yields no grant, snoop, poison record, done report or ring answer, so
that it cannot pass on a block that never leaves reset.

``check-reset-x-fault`` copies the RTL to the build folder and removes the
reset of the response valid registers of the response crossbar with
``tests/reset_x_fault.patch``. The check must then fail on ``rsp0_valid``.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan check simulates shift alone. Capture through the functional inputs of
the flops, the change of ``scan_en`` between shift and capture, and fault
coverage are not checked. The simulation is untimed, so shift timing, hold on
the chains included, is left to the sign-off timing of the shift mode. The
order of the flops inside a chain is not compared with the chain list, and a
chain whose flops are reordered but still whole passes.

The reset check runs on the RTL only, so a netlist whose unknown values behave
differently is not covered. Four-state simulation can also hide an unknown,
because an ``if`` on an unknown condition takes its ``else`` branch. An
unknown register that does not reach an output during this traffic goes
unseen, since no internal state is inspected. Only the power-on case with both
resets together is run. A core reset or a ring reset alone, and a reset during
a domain reset, are left to the sign-off testbench, as are the output values.

Protocol models
---------------

Two Murphi models check the protocol and the domain-reset scrub apart from the
RTL (*Protocol models*). ``make model`` runs both and fails on any property,
unreached cover, deadlock or time-out. ``make model-faults`` runs each model
again with one fault switch set and passes only when the run reports the
failure listed for that switch. Neither runs in CI.

=========== ======================================== ===================================== ==================
model       covers                                   leaves out                            result
=========== ======================================== ===================================== ==================
messages    single writer, written-back data in      data values, parity, more than one    pass, 2,310,484
            every poison record, one open            set, the pending encoding and record  states in 59 s
            transaction per set, evicts executed on  numbers, a small acknowledge buffer,
            an open set, the poison gate, the        a starved walker, core and ring
            tracker's wait for the domain's evicts   resets
            and the notice of an evict that crossed
            a snoop or a downgrade, a dead owner's
            acknowledge after the accept, the
            poison-pending way and the wait for its
            record, lines of dead requesters that
            were never granted, clean exclusive
            copies, drain, done and deadlock
pipeline    the set interlock, the walker, the       victims, the second request port,     pass, 3,969,699
            tracker's scrub and its handoff in one   more than two requests, the retry     states in 81 s
            bank cycle by cycle, the update stage's  responses, record numbers, the
            decision on a pending set, the notice    walker's priority
            of an evict, an owner's acknowledge in
            the cycle of the mask, the wait for
            records, done
=========== ======================================== ===================================== ==================

The results are those of ``make model`` on two threads for the models of commit
e270f24. ``make model-faults`` on the same commit reports the listed failure
for each of the 20 fault switches. The models are unchanged since, and both
commands gave the same state counts and failures on commit 06f9718 (run
model-4).

The six cases R1 to R6 of *Design review* each have a directed testbench run,
``c1_stalled_poison``, ``c2_ungranted``, ``c3_evict_retry``, ``c4_hot_bank``,
``c5_ack_buffer`` and ``c6_exclusive_clean``. The models add a property and a
fault switch for R1, R2, R3 and R6, and an assertion on the acknowledge buffer
for R5. A starved walker (R4) and the deadlock of a small acknowledge buffer
(R5) need more traffic than the models hold, so the testbench alone shows
them.

Testbench runs
--------------

``make bench`` and ``make bench-verilator`` run all 32 runs of the testbench,
and CI runs them too. The sign-off's bench takes at most 12 runs, so
``design.json`` lists the runs that measure the goals (``workload``,
``latency``), the reset, tracker, parity and backpressure runs, one random
seed, and the runs of the RTL fixes (``c1_stalled_poison``, ``c2_ungranted``,
``c4_hot_bank`` and ``m2_drain_snoop``). Nine of the other 20, ``victim``,
``walker_race``, ``grant_order``, the second random seed, the three runs of
the agent rules (``c3_evict_retry``, ``c5_ack_buffer`` and
``c6_exclusive_clean``), ``r7_port_share`` and ``r8_tracker_collide``, run
only in the make targets and in CI, so the sign-off's bench, coverage, mutant
and gate checks do not count them. The one exception is ``r7_port_share``,
which is also given to the sign-off as an extra bench
(``signoff/prs_slice.toml``). Its coverage and mutant checks run it beside the
12, and a release run leaves it out. A second extra bench holds the runs of the
defects mended after release 1.2 (``d1_evict_scrub``, ``d1_evict_retried``,
``d1_evict_queued``, ``d1_evict_snooped``, ``d2_held_line`` and
``d3_retry_pair``, below), and a third those of the defects found on the
layout of the mended RTL (``d5_ack_dirty_reset`` and ``d6_ready_workload``).
A fourth holds those of the defects found on the layout of final-11
(``d7_ack_port_held`` and ``d8_grant_rotation``).
``d4_status_reset`` runs only in the make targets
and in CI, because its probe sits inside the design, which the sign-off's
bench may not reach.

A release counts the design's own 12 runs alone. Mutant 10 holds bank 7's
full-queue compare of the queue priority at one value. With that change made
by hand, port 1 carried 0.7% of bank 7's flits in ``r7_port_share`` and a flit
waited 905 cycles (run bench-8m), but no run of the 12 loaded bank 7 from both
ports, so the mutant survived them. ``c4_hot_bank`` ends with the same
sweep of the eight banks (see "One bank from both ports" below), and the 12
runs alone catch it.

======= ================================================ ============ =============
run     bench                                            all modules  control logic
======= ================================================ ============ =============
mut-5   the 12 runs and ``r7_port_share``                29 of 30     18 of 20
mut-6   the 12 runs, ``c4_hot_bank`` without the sweep   28 of 30     18 of 20
mut-7   the 12 runs, ``c4_hot_bank`` with the sweep      29 of 30     18 of 20
======= ================================================ ============ =============

The sign-off command refuses ``--only`` together with ``--release``. Runs
mut-6 and mut-7 therefore ran its mutant check alone, with a copy of
``signoff/prs_slice.toml`` in the build folder that leaves out the extra
bench. Both drew the same 50 mutants, and in mut-7 ``c4_hot_bank`` caught
mutant 10. The survivors 12 and 97 are proved to change no port (run
proof-1, described below, where the same text drew number 11). Survivor 95
was taken there for the reset value of bank 6's ``pbuf_room2``, which is
redundant, but the sign-off's change holds that flag at its reset value
outside reset, so that the bank stops at a set whose two ways hold lost
lines (run mut-10, *bench-14* in ``runs/``). ``c1_stalled_poison`` gives
every bank such a set since commit 4a1c0fa.

Agent rules
~~~~~~~~~~~

The agent models follow the agent rules of *Interface*, section
"Transactions", and check two of them as they act. A write to an exclusive
copy and a read of a line that the agent holds modified are errors. The
switches ``+break_c6`` and ``+break_reread`` make the agents break these rules
on purpose. With ``+break_reread`` the agents of the random traffic also read
lines that they hold modified again. The eight runs whose random traffic reads
held lines again (``core_reset``, ``ring_reset``, ``victim``, ``grant_order``,
``parity``, ``backpressure`` and both random seeds) then fail on the check.

An evict is never retried, and the reference model fails a run on a retry
for an evict. ``c3_evict_retry`` holds a set open with a downgrade that is
answered after 60 cycles, and has the owner of a line of that set evict it
and read it again right behind the evict, through the same port. The read is
retried while the set is open, and the owner sends it again only 300 cycles
later. In between, another agent's read unique of the line must be granted
with no snoop to the owner, since the evict was executed. The owner's read is
then granted, and a second read unique by the other agent must snoop the
owner. On the RTL before evicts were executed on open sets, the evict was
retried and the first read unique snooped the owner.

Two directed sub-cases send a read of a modified line on purpose. In
``latency`` the owner reads its lines again to time a hit, and eight of them
are held modified. In ``c2_ungranted`` the modified owner reads its line
before the reset, to show that the line keeps its poison record. Each
sub-case states how many such reads it sends. The check lets exactly that
many pass, with a note in the log, and the run fails when the sub-case sends
fewer.

Acceptance workload
~~~~~~~~~~~~~~~~~~~

The ``workload`` run measures its figures over a window of 600 cycles before
the reset of domain 1, the walk, and 600 cycles after the done report. The
eight agents of domain 1 fill their caches with the 512 modified lines and
then send nothing. They stay idle after their reset too, because the refill
of their empty caches is no steady state, so the window carries the traffic
of the other 24 agents.

The run prints the mix of the flits accepted in the window, and the events
that shape it. It measures 48% reads, 43% evictions and 9% acknowledges. Reads
outnumber evictions for two reasons. A copy that a snoop invalidates (the
victim of a miss, or a line that another agent reads unique) leaves its cache
without an eviction, and its agent then reads a new line without evicting one
(about 35 copies for every 1,000 flits). An upgrade of an exclusive copy is a
read with no eviction (about 12 for every 1,000 flits). Flits sent again
after a retry are counted again, but they are fewer than 1% of the flits. Each
snooped agent sends one acknowledge, so the acknowledge share is the snoop
rate of the workload, in which a quarter of the lines are shared by two
agents.

One bank from both ports
~~~~~~~~~~~~~~~~~~~~~~~~

``r7_port_share`` loads one bank at a time from both request ports, with no
domain reset, and takes the eight banks in turn, because the queue priority of
each bank is separate logic. All 32 agents send reads and evicts of their own
lines through their own ports, port 0 to the even sets of the bank and port 1
to the odd ones, so that the ports contend for the bank queue and not for a
set. Caches hold 8 lines, the agents acknowledge within 16 cycles and the
response ports are always ready. Each bank starts from a power-up of both
clock domains, and after 400 cycles of warm-up 1,400 cycles are measured. The
traffic then drains, and the reference model and the counters are checked
before the next bank's power-up.

In each window the run counts, at each port, the accepted read shared, read
unique and evict flits whose line is in the bank, flits sent again after a
retry included and acknowledges left out. It fails when, on any bank,

* either port carries less than 45% or more than 55% of that count,
* a flit, acknowledges included, waits longer than the bound of *Interface*,
  section "Port priority", from the first edge at which its ``valid`` is high
  to its transfer (a flit still waiting at the end of the window counts with
  its wait so far), or
* a port did not present a flit in every cycle of the window, since the bound
  assumes one on both ports in every cycle.

The log gives one line for each bank, with each port's share, its longest
wait and the cycle of it, and its mean wait, and a last line with the range of
the shares and the longest wait over the eight banks.

``c4_hot_bank`` runs the same sweep with the same bounds once its walk is
done, after its traffic has drained and the model and counters have been
checked. Its earlier checks and its walk figure are unchanged (8,582 cycles
from the accept to the done report). The run grows from 9,814 to 28,986
simulated cycles, and its watchdog from 40,000 to 45,000 cycles. In the
sign-off's bench it took 2.5 s in Verilator against 1.5 s before, and the 12
runs together 12.2 s, within the 40 s that the sign-off allows. On the
unmodified RTL all 12 runs pass, ``c4_hot_bank`` with shares of 49.7% to
50.3% and a longest wait of 4 cycles on every bank, and ``r7_port_share``
passes with its figures of run bench-8, as do the other eight runs of
``make bench-verilator`` (run bench-9). With mutant 10 made by
hand, ``c4_hot_bank`` fails on bank 7 alone, where port 1 carried 3 of 719
flits (0.4%) and a flit waited 1,002 cycles (run bench-9m).

Poison records and resets after release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four defects were found at the ports of the laid-out release 1.2 (*Design
review*, D1 to D4). Each has a run that fails on the RTL of that release and
passes on the mended one.

===================== =========================================================
run                   case and check
===================== =========================================================
``d1_evict_scrub``    agent 14 evicts its modified line 0xfa628 at edge e and
                      the reset of its domain is accepted at e + 1, e + 2 and
                      e + 3 in three rounds; no record for the line, which a
                      later live read must miss
``d1_evict_retried``  agent 3 evicts 0x7d0058 on a set held open by another
                      read, with both response ports stalled, and its domain
                      is accepted at e + 1; no record for the line
``d1_evict_queued``   agent 9's evict of 0x9c4a00 at e and agent 21's evict of
                      0x7d0a00 at e + 1 on port 1, the reset of agent 21's
                      domain at e + 2; no record for 0x7d0a00
``d1_evict_snooped``  agent 14's evict of its modified line crosses the
                      invalidate of agent 4's read unique, or the downgrade
                      of its read shared, and its domain is accepted at
                      e + 1 to e + 3; no record and an unpoisoned grant, and
                      in a control round of each read with no evict one
                      tracker record and a poisoned grant
``d2_held_line``      agent 4's read unique of 0xbb8018 is open when its
                      domain is reset, and a live evict of the same set is
                      looked up after the mask; no record for the line in 12
                      rounds, and a live read misses afterwards
``d3_retry_pair``     two flits of port 0 whose sets are open, read and then
                      evict rounds, with the response ports held for 0 to 8
                      cycles; the request port must stay ready in every cycle
``d4_status_reset``   1,328 core resets of 4 to 16 cycles placed over every
                      phase of the status handshake; ``status_hold`` must not
                      change while the ring side's synchronized request is
                      high and not acknowledged, and STATUS must read back
                      values that the core could hold
===================== =========================================================

Two more defects were found at the ports of the layout of the mended RTL
(*Design review*, D5 and D6). Their runs fail on the RTL of commit b2c5b37 and
pass on the mended one.

====================== ========================================================
run                    case and check
====================== ========================================================
``d5_ack_dirty_reset`` 52 rounds of a live read of a line that a domain-3
                       agent holds modified, read unique and read shared, the
                       owner on either port. The owner's ack dirty is accepted
                       at A - 1, A, A + 1 to A + 8, A + 16 or A + 32 of the
                       reset accept A; no record for the line, an unpoisoned
                       grant after the acknowledge, and the done report. In a
                       control round of each read and port the owner never
                       answers; exactly one tracker record and a poisoned
                       grant after it
``d6_ready_workload``  bank 3's queue held full by stalled response ports
                       while port 0 sends 4 evicts for bank 3 and 20 flits for
                       other banks; exactly 16 flits taken with ready high,
                       then ready low. Then four 60,000-cycle windows of the
                       acceptance workload, each with its own random stream
                       and a domain reset; no cycle with a request port not
                       ready, 2,000 flits per 1,000 cycles and a walk within
                       1,600 cycles in each
====================== ========================================================

Two more defects were found at the ports of the layout of final-11
(*Design review*, D7 and D8). Their runs fail on the RTL of commit 8acf695
and pass on the mended one.

====================== ========================================================
run                    case and check
====================== ========================================================
``d7_ack_port_held``   agent 21 of domain 5 holds line 0x1770981 modified and
                       live agent 11 reads it on port 1. Both response ports
                       then stall, and 28 reads of other lines of the open set
                       fill port 1's retry buffer and hold until ``req1_ready``
                       is low. The owner's ack dirty is queued first on port 1
                       as the reset of domain 5 is requested, and the response
                       ports are released at A + 60. For read unique and read
                       shared: the ack dirty must be accepted after A + 32 and
                       by port 1's 32nd ready edge, with no record for the line
                       and an unpoisoned grant after it. In a control round of
                       each read the owner never answers; exactly one tracker
                       record, and a poisoned grant after it and after both
                       ports have been ready at 32 edges since A
``d8_grant_rotation``  32 agents keep four reads each outstanding over four
                       tags in every set of every bank (8,192 lines), mostly
                       read unique, with retried reads sent again 1 to 10
                       cycles later and snoops acknowledged within 16 cycles.
                       Domain 0's reset is requested at edge 8,300. Every live
                       read must get its response within 1,000 cycles of its
                       accept, and the done report must come within 12,240
                       cycles of the accept
====================== ========================================================

``m2_drain_snoop`` ends with the case of ``d5_ack_dirty_reset`` in each
tracker entry, since the dead-owner decision is made in each entry's own
logic. In 64 rounds, 0 to 31 live reads unique of lines that other live
agents own are open on the read's port before it, with acknowledges 150
cycles after their snoops, so that the read takes every entry in turn,
whichever end of the free entries its port takes. In the rounds of a read
unique on port 0 the owner's ack dirty is accepted at A + 16, and the line
must keep no record and get an unpoisoned grant. In the rounds of a read
shared on port 1 the owner never answers, and the line must get its one
record and a poisoned grant. The fillers' lines must not be poisoned.

``workload`` also fails on any cycle of its window in which a request port is
not ready while the slice is out of reset, and prints the count.
``d4_status_reset`` watches ``ring_cdc`` through ``prs_status_probe``
(``tb/prs_status_probe.sv``), bound into the design for the make targets only,
and fails at once when the probe is missing. On the RTL of release 1.2 it
found 146 of the 1,328 resets with the snapshot reloaded under a capture, 21
of them within 1.0 ns of it.

Last free tracker entry
~~~~~~~~~~~~~~~~~~~~~~~

``r8_tracker_collide`` checks that two reads colliding on one set at the last
free tracker entry cannot both be retried. After the core reset, the two
agents that hold the lines of bank 2 set 7 read them again at one edge. Port
0's read wins the collision and port 1's read is retried, which gives port 1
the same-set priority of bank 2, and port 1's read is then sent again and
granted. Many entries are free at that time, so the tracker priority stays
with port 0, also on an ingress that lets the losing read contend for an
entry. Then 31 reads hold their entries while the owner of their lines leaves
the downgrades unanswered. In each of eight rounds both ports accept a read of
a different line of that set at one edge, each from an agent of its own port,
with one entry free. A retried read is sent again 24 cycles after the round's
last answer, at the same edge as the other port's read, and a granted read is
followed by a new read from another agent. The log gives one line for each
round, and the run fails when a round retries both reads. On the RTL before the rule that a read losing a
collision takes no part in the tracker contest, every round retried both.
Of the sign-off's mutants, 29 of the 30 drawn over all modules and 18 of the
20 in control logic are caught by this bench (run mut-3). On the mended RTL
it caught 29 of 30 and 17 of 20 (runs func-5 and full-11), since mutant 100,
the bank compare of the walker's wait before a set with an open entry,
survived. That mutant makes one bank's walker wait for an open set of
another bank. The sub-case ``c2_other_walks`` holds a live read unique open
in set 2 of one bank for 1,000 cycles during a reset, with 0 to 31 other
reads of that bank open first so that it takes each tracker entry in turn,
and fails unless the other banks' records leave before its acknowledge and
that bank's own record after it. The bench then catches 29 of 30 and 18 of
20 (run func-8). On the RTL with the mends of D5 and D6 it caught 27 of 30
and 19 of 20 (run mut-8). Mutants 17 and 19 invert the end-of-scan and the
owner's-acknowledge terms of the dead-owner decision in entries 17 and 21,
which ``d5_ack_dirty_reset`` reaches only in low entries and the 12 runs
not at all. With the sweep of the entries at the end of
``m2_drain_snoop`` the 12 runs catch 29 of 30 and 19 of 20 (run mut-9);
copies of the two mutants made by hand fail that run, the first with a
poisoned grant in entry 17 and the second with no done report. Four survivors of
run mut-2 each sat in the logic of one tracker entry: the hold of a grant
that response port 0 takes after the mask (entries 11 and 23), the owner's
re-read of its modified line (entry 0, bank 1) and the walker's open-entry
check (entry 7 against bank 5). The sub-cases of ``c2_ungranted`` reached
these conditions for a few other entries only, and an entry held too early
showed nothing at the ports, because no read arrived while its grant
waited. Three sub-cases of ``c2_ungranted`` now sweep the entries, which
brings the run to 2.3 s in Verilator (run bench-4b). With the mutant moved by
hand to each of the 32 entries, or to 24 and 32 pairs of entry and bank for
the re-read and the walker, every copy fails a run.

===================== ====== ================================================
sub-case              rounds each round
===================== ====== ================================================
``c2_late_grants``    12     six reads of domain 7 whose grants one response
                             port takes after the mask, one at a time, above
                             live misses that shift them to new entries in
                             each round; a live read of each line that
                             arrives while its grant waits must be retried,
                             no line is poisoned, and each is a miss after
``c2_owner_rereads``  8      the dead owner reads 24 of its modified lines
                             again while both response ports are held, entry
                             e on bank (e + round) mod 8; each line keeps its
                             poison record
``c2_walker_entries`` 8      every entry holds a requester of domain 7 that
                             waits for a live owner on a low set, entry e on
                             bank (e + round) mod 8; no line is poisoned
===================== ====== ================================================

The reference model lets a live read of a set be retried until the done
report when a response port took the grant of a dead requester on that set
after the mask, because the entry stays held until the scrub of its line
retires. For the same reason it counts that entry as in use until the done
report when it decides whether the tracker can have been full. The three other survivors change no port, and each is proved
equal to the RTL (the record of run proof-1). The reset value of the poison
buffer room flag of bank 6 is written again before any lookup reads it. The
two mutants of the ring crossing's inject request keep the request high
after the write is done until the ring side lowers it, and the reset
controller's one-shot flag keeps every bank disarmed meanwhile. The logic is
listed in *Design review*, section *Redundant logic*.

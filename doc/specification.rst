Specification
=============

The design
----------

``prs_slice`` is one of the sixteen directory slices of a mainframe node
controller. Memory lines are interleaved over the slices by address, and each
slice keeps the directory of its share of the lines in eight banks. The slice
takes coherent requests from two fabric request ports and answers on two
response ports. It is a blocking directory that sends the snoops and
collects their acknowledges itself.

When the node's reset controller names a domain whose agents are being reset,
the slice scrubs that domain out of the directory. The scrub follows the
flush-based recovery of "Actas XXII Jornadas de Paralelismo (JP2011)", section
C.1 "Flushing-based Recovery Mechanism", in the same order:

1. Fence. New requests from the domain's agents are stopped at the ingress.
2. Walk. Each bank reads all of its sets, and the domain's agents are
   removed from them.
3. Drain. The slice waits until no transaction of the domain is in flight.
4. Done. The reset controller is told that the domain is clean.

The reference locks a page against new requests, flushes its lines, waits for
pending operations and then sends its done message. The slice applies the same
sequence to the directory entries of one domain. A line that the domain held
in the modified state has lost its data, and the slice sends a poison write
toward memory for it.

The slice is built in the ASAP7 PDK as one flat level of standard cells and
ten SRAM macros, and runs at 900 MHz at the slow corner (SS, 0.63 V, 100 C).
Synthesis gives 93,744 standard-cell instances besides the ten SRAMs
(commit d84fccc, run route-4), and the routed layout holds 124,997 cells
with its buffers, clock trees, hold repair and channel repeaters (run
final-13). The planned
size of 48,000 instances is corrected to the synthesized count (see
"Units"). M8 and M9 have been removed from the die's metal stack, so the
block routes signals and supplies on M1 to M7. ``make tech``
derives the technology LEF and the RC set-up from those of the kit by deleting
M8, M9 and their vias, and changes nothing else. The top level also reserves a
band of M7 over the block for the node's coherence ring.

Ports, flit layouts, opcodes, outcomes and ring registers are specified in
*Interface*. This document describes how the slice meets them. A figure that
a run has measured names that run and its commit, and the other sizes and
margins derived below are estimates, marked as such. The runs are kept in
``runs/``, as a table of the runs and a short record of each run that decided
something.

Address and directory entry
---------------------------

A request names a 37-bit line address local to the slice, since the fabric has
already removed the four bits that select the slice. The three lowest bits
select the bank, so consecutive lines fall into different banks. The next
eight bits select one of the bank's 256 sets, and the upper 26 bits are the
tag.

Each bank is one fakeram_256x128 macro. One 128-bit word holds one set of two
64-bit ways. A way holds the tag, a two-bit state (invalid, shared, exclusive,
modified), the owning domain, a sharer vector of 32 agents and a parity bit.
The bit layouts are given in *Interface*, sections "Addresses", "Request
flit", "Response flit" and "Directory entry".

The node has 32 agents in at most eight domains. The masks that give each
agent its domain are ring registers. Committed masks are copied into the core
clock domain, where the ingress, the banks and the tracker use them.

A way that fails its parity check is counted and reported with its bank, set
and way in the PARITY register, and the lookup goes on with the way as read.
Recovery from a directory parity error belongs to the service processor.
CONTROL[1] inverts the parity bit of the next directory write in one bank, so
that the error path can be tested. Request flits carry no parity. An
acknowledge dropped for a parity error would leave its transaction waiting for
ever (*Design review*, L3).

Protocol
--------

One transaction can be open in each set of each bank. A read allocates a
tracker entry, which records the bank and set and stays open until a response
port has accepted the read's grant. Evictions and acknowledges need no entry.
The ingress answers a read with a retry when

* its set already has an open transaction,
* no tracker entry is free, or the last free entry goes to a read of the
  other port in the same cycle, or
* a read of the same set came on the other port in the same cycle, and that
  port held the bank's same-set priority.

A read can also be retried after its lookup, when the line is poison-pending
or waits for the poison gate, or both ways of a missing set do (see "Domain
reset"). The bank then answers with a retry instead of a grant, and its
tracker entry is freed.

An eviction is never retried. The ingress passes it to its bank queue also
when its set has an open transaction, and it is executed in the bank's order
with no response. An eviction says that memory already holds the line's data,
and an agent whose domain is being reset might never send a retried eviction
again, so its line would be poisoned though nothing was lost (*Design review*,
D1).

The ingress does not wait for the tracker, and acknowledges are not retried.
An acknowledge can therefore always reach the tracker, and each entry can
close. Each flit is decided in the cycle after its accept, against the mask
and the tracker contents of that cycle. A flit whose bank queue or retry
buffer is full waits in the ingress with its decision made, in order behind
the flits before it.

A lookup brings the directory entry to its final state at once. It either
grants at once, when there is nothing to snoop, or it hands the tracker its
outcome: the vector of agents that must acknowledge, the tag of the line to
snoop and the grant to send afterwards. A miss with both ways valid evicts a
victim way, and its snoop invalidates the victim's sharers. A lookup sends at
most one snoop, because a hit evicts nothing and a miss finds no holder of the
requested line. A tracker entry therefore keeps one acknowledge vector and the
tag of the snooped line, which is the requested line or the victim.

Bank outcomes reach the tracker through a register stage, taken from the
eight banks in round-robin order. The tracker writes the entry first and then
sends the snoop from its own snoop buffer, so an acknowledge can never arrive
before the entry that waits for it. An acknowledge finds its entry by bank
and set in the cycle of its tracker search. The entry found, the line tag and
the agent are registered, and in the next cycle the acknowledge clears its
agent from the vector if the tag is that of the snooped line and the entry
waits for that agent. Any other acknowledge is dropped and counted as
unmatched. The grant leaves when the vector is empty. The tracker's grant,
poison and scrub registers each load from the entries that want them by a
priority that rotates past the entry loaded last, so an entry waits for at
most 31 others. A fixed priority by entry number let the lowest entries hold
the highest out for good under steady load.

Requests to one bank are looked up in the order of the bank queue, and two
requests that reach one bank in the same cycle are queued in the order of the
bank's queue priority (see "Port priority").
Requests to different banks have no order between them. A response can leave
on either response port. The integration must deliver the messages for one
agent in the order in which the two ports accepted them (*Integration notes*,
"Response order"). Together with an entry that stays open until its grant has
been accepted, this keeps a snoop from overtaking the grant it depends on.

An agent answers each snoop with an acknowledge, also for a line that it has
already evicted. An eviction can cross a snoop of its line that was sent
before the eviction was looked up, so the snoop reaches an agent that no
longer holds the line.

Agents also take snoops and grants without waiting for their requests to move,
and buffer one acknowledge for each snoop they can have outstanding, at most
32. An agent that took a snoop only when it had room for the acknowledge could
stop the response ports, and with them the banks and the requests carrying
the acknowledges that would free them (*Design review*, R5). These and the
other assumptions on the agents are listed in *Interface*, section
"Transactions".

The outcome of each request in each directory state, and the choice of the
victim way, are given in *Interface*, section "Transactions".

The protocol is model-checked before the tracker and bank RTL are settled.
``make model`` runs two Murphi models at the smallest size at which requests
collide, a message model (``model/murphi/messages.m``) and a cycle-by-cycle
model of one bank pipeline (``model/murphi/pipeline.m``). Between them they
check a single writer per line, no grant before a modified copy has been
written back or poisoned, no live grant of a line whose poison record has not
left, no poison record for a line its agent was never granted, no dirty data
dropped without a record, at most one open transaction per set, no lost
sharer, each tracker entry freed, a done report that is neither early nor
lost, and freedom from deadlock. Their sizes, what they leave out and each
counterexample are described with the models.

Port priority
-------------

The request ports contend for a bank queue, in the same-set rule and for the
last free tracker entry. Each contest has a priority that alternates between
the ports, as *Interface*, section "Port priority", specifies. With port 0
winning every contest, two ports that both feed one bank left port 1 almost
no queue entry, and its agents made almost no progress while the load lasted
(*Design review*, R7).

=================== ============== =============== ================================================
priority            flops          module          passes when
=================== ============== =============== ================================================
queue               one per bank   ``prs_slice``   both ports have a flit for the bank, and one
                                                   entry of its queue is free
same-set            one per bank   ``prs_slice``   a collision in the bank
last tracker entry  one            ``txn_tracker`` both ports search for a read that loses no
                                                   collision, while one entry is free
=================== ============== =============== ================================================

Each ingress receives its own view of the bits. No ready depends on the other
port or on a valid, and the ready outputs stay registered. The port without
the queue priority counts the other port's oldest flit whether that flit goes
to the queue or to the retry buffer, and the queue bit passes on the count of
free entries, whether or not the priority port's flit enters. Both keep the
tracker search of one ingress out of the queue decision of the other and out
of the bit, since that path would cross the south strip after the search
within the same cycle. A queue entry can then stay unused for a cycle. Both flits enter in one cycle only when two entries or
more are free, which leaves the bit unchanged, so the bit that the queue reads
one cycle later, when it writes the two flits, is still the one that decided
them.

The port without the tracker priority is retried on the priority port's
search alone. With the winner chosen by a bit, a test on the winner's
allocation would make the free test of each port depend on the allocation of
the other, a combinational loop through both retry decisions. The last entry
can then stay free for a cycle.

Each port enters the tracker contest with its read search less a lost
collision (``entry_search`` of ``req_ingress``). The collision is decided from
the two port registers and the registered same-set bit of the bank, so it adds
no path through the tracker search and no loop. When only the winner of a
collision searches, it can take the last entry, and the tracker bit stays.
With the loser in the contest, two reads of one set could be retried together
in every collision, one for the same-set rule and one for the tracker, with
the two bits passed to opposite ports each time (*Design review*, R8).

The wait bound of *Interface* follows from the ingress, the bank pipeline and
the response crossbar. The load is the one stated there, with bank b the
bank that both ports feed. Edges and cycles are numbered as there: edge 0 is
the first rising edge with ``valid`` high, and cycle n ends at edge n. A
decision made in cycle n takes effect at edge n, and an event within m cycles
of cycle c comes in cycle c + m at the latest.

1. Ingress. A port's ready is registered. While a flit waits at the port no
   other flit is accepted, and ready stays low only as long as the hold of
   16 decided flits behind the port register is full. The flit therefore
   waits for the oldest decided flit of its port to leave. When
   that flit leaves in cycle k, ready is high in cycle k + 1 and the transfer
   takes place at edge k + 1, which ends that cycle. The wait is therefore one
   cycle more than the number of the cycle in which the oldest flit leaves.
2. Crossbar. With both response ports ready in every cycle, each port
   register takes a flit in every cycle, and the round-robin pointer passes
   the source that response port 0 takes. Under this load only five sources can hold a
   flit: bank b, the tracker's grant and snoop registers and the two retry
   buffers. A source that holds a flit is therefore taken within 5 cycles.
3. Retry buffer. An oldest flit that is retried waits only while its retry
   buffer is full with four retries. It leaves at the latest in the cycle
   after the buffer has given a flit to the crossbar, within 6 cycles.
4. Queue. An oldest flit bound for the queue enters in every cycle in which
   its port holds the priority and an entry is free, or two entries are
   free. Without the priority, the first cycle with one free entry passes the
   priority to its port. The flit therefore enters at the latest in the cycle
   after the second pop of bank b's queue.
5. Bank. The queue head issues in every cycle without a write-back, a frozen
   update stage, a re-read in the access stage or its own set in the access
   or read stage. Up to four lookups pass the update stage before the second
   pop, the three in the pipeline and the head of the first pop. Each takes
   one write-back cycle, stays frozen for at most 6 cycles and makes the
   access stage behind it read again at most once. An answer at once waits
   at most 5 cycles for the bank's output buffer, whose head the crossbar
   takes (step 2). An outcome for the tracker waits at most 6 cycles for the
   bank's outcome register. The tracker takes the waiting outcome in the
   cycle in which its own stage passes one on, which waits only for room in
   the snoop buffer, whose head the crossbar takes within 5 cycles. One
   re-read can already be pending, and each of the two heads is held by the
   set interlock for at most 2 cycles, while the lookup of its set moves
   through the access and read stages. That makes at most
   4 x (1 + 6 + 1) + 1 + 2 x 2 = 37 cycles without a pop from cycle 0 on,
   and the second pop comes in cycle 38 at the latest.

The oldest flit thus leaves in cycle 39 at the latest, and the flit is
transferred at edge 40 at the latest, a wait of at most 40 cycles. The retry
path of step 3 is shorter. Without waits at the response
side a bank pops at least once in 4 cycles: three lookups of different sets
issue in three cycles and write back in the next three, and a second lookup
of one set issues four cycles after the first, after two cycles of interlock
and the write-back.

Domain reset
------------

The reset controller names one domain at a time on the ``rstc_req``
handshake and waits for the report on ``rstc_done``. The scrub runs as
follows.

1. Accept. The domain's mask from the core's copy of the committed masks is
   registered centrally as the dead-agent mask. One further register stage
   copies it into each bank, each ingress and the tracker, so that all copies
   take effect in the same cycle. The update stage of a bank uses its local
   copy and not a wire from the reset control.
2. Fence. Flits from dead agents are accepted, dropped and counted, except
   acknowledges, which go on to the tracker (step 3). A
   read or eviction of the domain that was accepted earlier and is still in
   an ingress, queued or in a bank pipeline is executed as a scrub of its
   set, with no response and no sharer added, and a read's tracker entry is
   freed. Such an eviction makes the way that its agent holds invalid with no
   poison record, also when the agent holds it modified, because the data
   was written back before the eviction was sent (*Design review*, D1).
3. Mask. Each lookup removes the dead agents from the sharer vector it reads
   before it decides anything, so live traffic does not snoop a dead agent. A
   modified way whose owner is dead gets its poison record only once the
   poison gate is open, and then becomes poison-pending, with its poison
   record's bank number in the way (*Interface*, "Directory entry"). The
   gate is one register in the reset control, copied into each bank. It
   opens in two steps. The first comes when no request of a dead agent is
   left in an ingress (port register, hold or transport register), a bank
   queue, a bank pipeline stage, a bank's result register or the tracker's
   register stage, and lets the tracker decide on its dead modified owners
   (below). The gate opens when, in addition, the tracker has ended
   its scan of step 4 and holds no entry whose requester is dead. Both stay
   set until the done report is taken. Each bank queue entry
   carries the dead bit that the ingress found when the flit left it, and
   every entry present two cycles after the mask load counts as dead until it
   leaves, because it may have left the ingress before the ingress's copy of
   the mask changed. While the gate is closed the update function leaves
   such a way exactly as it was read, neither invalid nor pending, so that a
   dead agent's eviction queued behind another lookup of the set, or the
   tracker's scrub of a held line, reaches the line first (*Design review*,
   D1 and D2). The update function tests each way for the pending encoding
   before it applies the mask, because the mask would clear the marker bits
   when agent 0 or 1 is dead. A pending way turns invalid when its record has
   left, which the bank tells by comparing the number with its count of
   accepted records. A lookup retries a read of a line that is pending or
   waits for the gate, and the victim choice passes over such ways. The
   tracker ANDs its copy of the mask into each acknowledge vector when the
   vector is written, and again in each cycle while the fence holds. This
   also catches a vector that was still in a stalled pipeline stage when the
   mask arrived. An outcome waiting in the tracker's register stage is judged
   against the mask before it is written, and judged again when the mask
   changes under it. An entry records whether it waits for a modified owner.
   Every evict leaves the bank as a notice on the result path, in lookup
   order, unless its agent holds the line exclusive or modified in the
   directory, and clears the modified owner of the entry of that bank and set
   that snooped that agent for that line, since the evict crossed the snoop
   and the owner wrote its data back. A downgrade leaves the old owner among
   the sharers, so such an evict can find its agent in a shared way. An
   acknowledge from the entry's modified owner for the snooped line also
   clears the modified owner, since the owner wrote its data back or no
   longer held the line. It is matched by the owner's number that the entry
   keeps, because the mask may already have cleared the owner from the
   vector, and it wins over the mask in the cycle in which both arrive. When
   the mask removes a modified owner, the entry withholds its grant until the
   reset control reports that no request of a dead agent is left in an
   ingress, a bank queue, a bank pipeline or the tracker's register stage, so
   every notice of the domain has arrived, and until the acknowledge window
   has closed. The window counts, for each request port, the edges after the
   accept at which the port's ``ready`` is high, the transfer edge of the
   mask-load cycle included, and closes one edge after both counts have
   reached 32. With both ports ready it closes at edge 33, as the scan of
   step 4 ends. An acknowledge that the owner sent before the accept, and
   that the fabric delivers by the 32nd edge at which its port is ready, is
   therefore matched in time also while the slice holds that port not ready
   (*Interface*, "Domain reset"). If the entry
   still has its modified owner then, the tracker queues a poison record for
   the line and the grant is marked poisoned, unless the owner held the
   victim line. Either way the entry keeps its set open and holds its grant
   until the poison queue reports that the port has accepted that record.
   Until then no live agent can read the line from memory, where the
   record's poison write would later land on newer data (*Design review*,
   R1).
4. Dead requesters. After each change of the mask the tracker steps through
   its 32 entries, one a cycle, and marks every entry whose requester is
   dead. A marked entry whose grant no response port has accepted is held
   once it waits for no acknowledge. The tracker sends a scrub of its
   requested line to the line's bank, which makes the way invalid with no
   poison record when it still records the line modified or exclusive by
   that requester, and the entry is freed when the scrub has retired. The
   requester never held the line, and the previous owner may have written
   good data back (*Design review*, R2). The poison gate stays closed while
   a marked entry is open, so no lookup poisons a held line before its scrub.
5. Walk. A walker in each bank steps through the 256 sets in the SRAM cycles
   that live traffic leaves free. The walkers start issuing when the poison
   gate opens. The walker and the lookups share one update function. A way
   left with no sharer becomes invalid, a modified way whose owner is dead
   becomes poison-pending, and a pending way whose record has left is
   written invalid. A set that does not change is not written back. The
   walker skips no set, but waits before a set in which the tracker has an
   open entry.
6. Drain. When all eight walkers are done, the slice waits until the
   tracker has finished its scan of the entries, no tracker entry or pipeline
   stage holds a transaction of the domain, and the bank poison buffers and
   the poison queue are empty.
7. Done. The report carries the domain. The fence and the mask are lifted when
   the report is taken.

The SRAM port of a bank is granted in a fixed order: the write-back of a
lookup, then a live request, then the walker. A walker that has waited 32
cycles in which it wanted an SRAM read and did not get one takes the next
issue slot ahead of the live request, which waits that one slot, and its count
restarts when it issues. Two request ports that keep one bank's SRAM busy
would otherwise stop its walker and the domain reset with it (*Design review*,
R4). Each read of a set, the walker's included, waits while that set has been
read and not yet written back. There is no bypass. This set interlock is the only stall inside a bank
pipeline besides full poison buffers and a busy response path. A read whose
data cannot enter the read register, because the stage after it is stalled,
is issued again, since the macro holds its read data for one cycle only.

Each bank has four poison buffer slots. The walker issues a set only while at
most one of them is in use, so a lookup always finds room for the records of
both its ways, and the walker pauses while two or more are occupied.

Poison records from the eight banks and the tracker are gathered by the
poison queue, which numbers them as they enter and sends them on the poison
port in that order. Each bank also numbers its own records modulo 4096, and
the poison queue reports each record that the port accepts to its source,
the bank or the tracker. A bank has at most 516 records outstanding, its four
buffer slots and the 512 of the queue, so the comparison of a pending way's
number with the bank's accepted count cannot wrap. The queue is a 512-entry
FIFO in the two fakeram_256x64
macros, with even entries in one and odd entries in the other.

Masks committed while a scrub runs do not change its dead-agent mask. What
the ports show during a scrub is specified in *Interface*, section "Domain
reset".

Clock-domain resets
-------------------

Each clock has a separate reset input, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``. Both are active low and asynchronous at the pin. Each passes
through a two-flop ``sync_cell`` and is then used as a synchronous reset. No
flop in the design has an asynchronous reset, because the kit's scan flops
have none. The logic behind a port is in reset from the cycle in which its
synchronized reset is asserted. Its ``ready`` and ``valid`` outputs are low in
each such cycle, and a flit accepted before that is lost with the rest of
the state in flight.

A core reset alone clears all core registers and abandons a scrub in
progress, which the reset controller must name again. It then starts a
256-cycle initialization that writes all sets invalid with good parity, and
asks the ring node for a full copy of the committed masks. The request ports
and ``rstc_req_ready`` stay low until both have ended, and STATUS[5] shows
when they have.

A ring reset alone returns the ring registers to their defaults. The core
keeps the masks it holds until software commits new ones. Until then
MASK_COMMITTED shows the default masks while the core still uses the masks
committed before the reset, so software must commit again after a ring reset.
The ring forwarding register has no reset. A node in reset therefore still
passes packets on but answers none, and the ring master sends an unanswered
request again.

The mask transfer, the mask refresh and the status snapshot cross between the
clocks in ``ring_cdc`` as four-phase handshakes. A handshake returns to idle
when either side is reset, so a reset of one side alone cannot leave it
looking complete (*Design review*, L4). After a core reset the core neither
reloads the status snapshot nor raises a new status request for 32 cycles,
because until the ring side's handshake has returned to idle it can still
take the snapshot under the request that the reset dropped. A core reset that
ends within about 1 ns of a ring reset's first edge while masks are being
transferred can take a mix of the old and the default masks into the core,
which then uses them until software commits again, as after any ring reset.

Units
-----

===================== ============================== ===== ===============================================================
module                instance                       count function
===================== ============================== ===== ===============================================================
``req_ingress``       ``u_ingress[0..1]``            2     port register, decode, fence, tracker search, hold of decided
                                                           flits, retry buffer, steering
``txn_tracker``       ``u_tracker``                  1     CAM on bank and set, two search ports, outcome register
                                                           stage, acknowledge vector and snooped tag per entry, snoop
                                                           buffer, dead-requester scan and scrub, poison-record wait,
                                                           grant issue, drain status
``bank_queue``        ``u_bank[i].u_queue``          8     request FIFO of eight entries, two writes a cycle
``bank_pipe``         ``u_bank[i].u_pipe``           8     SRAM arbitration with the walker's starvation count and the
                                                           scrub issue, read-modify-write, set interlock, record
                                                           numbers, output, outcome and poison buffers
``dir_update``        ``u_bank[i].u_pipe.u_update``  8     hit way, dead mask, sharer update, victim, new state, parity,
                                                           poison decision
``bank_walker``       ``u_bank[i].u_pipe.u_walker``  8     set counter for the initialization and the walk
``rsp_xbar``          ``u_xbar``                     1     eight banks, the tracker's grants and snoops and the two retry
                                                           buffers onto two response ports, round robin, each port
                                                           register with a second entry
``poison_queue``      ``u_poison``                   1     record gathering and numbering, 512-entry FIFO, poison port,
                                                           acceptance reports to the sources
``domain_reset_ctrl`` ``u_reset_ctrl``               1     reset handshake, mask broadcast, walk start, poison gate, drain
                                                           and done
``ring_node``         ``u_ring``                     1     ring protocol, mask shadow and commit, status registers
                                                           (``ring_clk``)
``ring_cdc``          ``u_ring_cdc``                 1     mask transfer, mask refresh and status snapshot between the
                                                           clocks
``dir_ram``           ``u_bank[i].u_ram``            8     fakeram_256x128 wrapper, clock gated by the select
``poison_ram``        ``u_poison.u_ram[j]``          2     fakeram_256x64 wrapper, clock gated by the select
``sync_cell``         ``u_sync_core``,               2     two-flop reset synchronizers
                      ``u_sync_ring``
``clock_gate``        in all units                         ICG cell wrapper
===================== ============================== ===== ===============================================================

The buffers between the units are short, since each only has to cover the
cycles that a busy response port or poison queue takes to accept:

======================== ============ ======= ================================================
buffer                   where        entries holds
======================== ============ ======= ================================================
output buffer            each bank    2       responses answered at once, while both response
                                              ports are busy
outcome register         each bank    1       the lookup outcome handed to the tracker
poison buffer            each bank    4       poison records on their way to the poison queue
hold                     each ingress 16      decided reads and evicts waiting for their bank
                                              queue or the retry buffer, in order
retry buffer             each ingress 4       retries waiting for a response port
outcome stage            tracker      1       the bank outcome being written into its entry
snoop buffer             tracker      2       snoops waiting for a response port
======================== ============ ======= ================================================

The tracker depth ``TRACKER_ENTRIES`` is the sizing parameter of the design.
It is 32. The first synthesis (run synth-1, commit 715472e) swept it over one
frozen copy of the RTL:

=============== ========= =======
tracker entries instances flops
=============== ========= =======
32              71,496    22,199
40              76,722    23,327
48              81,760    24,455
56              88,124    25,583
64              91,832    26,711
=============== ========= =======

Each entry costs about 630 instances and 141 flops, and the units other than
the tracker come to about 54,000 instances, so no depth of the range reaches
the planned 48,000. The depth takes the end of the range nearest that size,
and the planned size is corrected to the synthesized count. After the fixes
of commit 08268d4, synthesis gives 72,266 instances and 22,279 flops at 32
entries (run synth-2).

The flops exceed the plan's 14,000 because each bank channel holds about
1,780 of them, about 700 in its queue and about 1,075 in its pipeline, which
carries each request through three stages besides its output, outcome and
poison buffers. The tracker holds 4,978 (run synth-2).

Lookup pipeline
---------------

Edge n is the nth rising edge of ``clk`` after the edge at which the request
port accepts the flit (edge 0).

==== ====================================== =================================================================
edge register loaded                        work in the cycle before the edge
==== ====================================== =================================================================
0    port register next to the pins         transfer at the port
1    ingress stage                          decode, fence check, tracker search and allocation, retry
2    bank queue in the bank's channel       transport across the south strip
3    SRAM address, inside the macro         arbitration (write-back, live, walker), set interlock
4    read register next to the macro pins   SRAM access
5    update register                        hit way, dead mask, sharer update, victim, new state, parity,
                                            poison decision
6    SRAM write data, response port         write-back, and the response from the update register through
     register                               the crossbar
7                                           transfer at the response port
==== ====================================== =================================================================

A conflict-free lookup is answered at edge 7, one cycle inside the limit of
eight cycles, and the ``latency`` run measures 7 cycles (run bench-1, commit
08268d4). A bank's output buffer holds a response only while both response
ports are busy. A lookup that must snoop hands its outcome to the tracker
instead, and its snoop leaves from the tracker's snoop buffer some cycles
later.

Cycle 5 is fixed to one cycle and was planned as the critical path of the
design. Its budget at the slow corner, with the kit's LVT scan flop at both
ends, is as follows (estimate).

============================================ ===========
item                                         ps
============================================ ===========
clock period                                 1,111
setup uncertainty                            -30
clock to output of the read register         -68
setup of the update register                 -29
5% late derate on the data path              -47
wire from the macro pins across the channel  -50
left for logic                               about 890
============================================ ===========

At about 45 ps a loaded LVT gate level, that leaves about 19 levels, or about
26 in SLVT cells. The longest chain runs from the tag compare through the hit
way, the way select, the dead mask and sharer update to the new parity and
the write data, about 17 to 20 levels. The cycle therefore has no spare level
in LVT cells, and SLVT cells (at most 35% of instances) go here first. The
parity check of the read ways only feeds the error report and stays off this
chain. The new parity can be formed in parallel with the update, as the old
parity corrected by the bits that change.

Cycle 6 carries the response from the update register in a channel to a port
register on the south edge. The longest such route is about 340 um, which
with repeaters and the round-robin selection takes about half the cycle
(estimate).

In the routed design the worst setup path at SS is not in cycle 5. It runs
from the ring node's ``ring_inject_bank`` to ``u_ring_cdc.core_inject_bank``,
under the crossing's 1.0 ns maximum delay (+71.1 ps, run full-17, commit
3833523). SLVT cells make up 5.3% of the instances after placement and 10.5%
on the final layout (run final-13).

Memories
--------

====================== =============== ===== ============== =========================================
instance               macro           count size (um)      use
====================== =============== ===== ============== =========================================
``u_bank[i].u_ram``    fakeram_256x128 8     16.72 x 84.0   directory sets, one bank each
``u_poison.u_ram[j]``  fakeram_256x64  2     16.72 x 42.0   poison FIFO, even and odd entries
====================== =============== ===== ============== =========================================

Both macros are single-port with a registered read. All pins are on the left
edge on M4, with the clock pin at the top of that edge. Their Liberty has a
single typical view (0.7 V, 25 C), which gives 218 ps from clock to read data
and 50 ps of setup. Slack on paths through them is therefore an estimate, and
those arcs carry a 10% derate.

The same Liberty charges 1.345 pJ for every edge at the clock pin, whether
the macro is selected or not. Each wrapper therefore clocks its macro through
a clock gate whose enable is the select, with ``scan_en`` as test enable, so
that the macro sees an edge only in a cycle that reads or writes it. The
select still drives ``ce_in``. A read register loads only in the cycle after
its own read, so the word it takes always comes from a selected edge
(*Design review*, R10).

Clocks and modes
----------------

============ ============ ======================================= ========= ==========================================
clock        port         func                                    shift     domain
============ ============ ======================================= ========= ==========================================
core         ``clk``      1.111 ns (900 MHz)                      10 ns     everything but the ring node
ring         ``ring_clk`` 10 ns (100 MHz), asynchronous to clk    10 ns     ring node and its side of ``ring_cdc``
============ ============ ======================================= ========= ==========================================

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Hold is also
met at the fast corner. The routed design meets setup and hold at both
corners in both modes (run full-17, commit 3833523):

====== ============= ============= ============ ============
mode   setup SS (ps) setup FF (ps) hold SS (ps) hold FF (ps)
====== ============= ============= ============ ============
func   +71.1         +280.5        +23.3        +7.3
shift  +767.7        +878.5        +23.3        +7.3
====== ============= ============= ============ ============

The ``func`` slacks after each stage are listed below, from the flow's own
reports of run final-13 with its own parasitics. The
placement and scan stages are timed with ideal clocks, so hold is repaired
from the clock-tree stage on. The ECO runs in two rounds, the second on the
first one's extracted layout. Each round repairs setup where a corner is
under 66 ps and hold where it is under 12 ps, the reasons being those of run
corr-1: sign-off extracts about a fifth less capacitance, which can read a
path's setup a few picoseconds worse and reads hold at FF 3.7 to 4.6 ps
worse. On final-13 the first round left setup at +58.8 ps and hold at FF at
+11.7 ps, and the second repaired both.

=================== ============= ============= ============ ============
stage               setup SS (ps) setup FF (ps) hold SS (ps) hold FF (ps)
=================== ============= ============= ============ ============
scan stitching      -12.1         +232.4        +12.3        -7.6
clock trees         +51.3         +269.7        +17.8        +10.0
routing             -61.3         +288.6        +14.6        +1.5
ECO, first round    +58.8         +288.6        +21.7        +11.7
ECO, second round   +70.6         +288.6        +21.7        +12.0
=================== ============= ============= ============ ============

The paths between the clocks are the handshakes in
``ring_cdc``. They are bounded by a maximum delay of 1.0 ns with no hold
check, as are the wires from ``rst_n`` and ``ring_rst_n`` to their
synchronizers. The port budgets are listed in *Integration notes*, section
"Clock and port budgets".

There are two modes, ``func`` and ``shift``. Scan is full. Each flop is
swapped to its scan twin (SDFHx1) after the floorplan, and the chains are
stitched by location after a first global placement. There are nine chains,
eight on ``clk`` and one on ``ring_clk`` (``scan_in[8:0]``,
``scan_out[8:0]``, ``scan_en``). Clock gates are ICG cells behind
``clock_gate`` with their test enable on ``scan_en``. Pipeline registers are
gated by stage valid, queue and tracker entries by their write enable, and
ring registers by their write strobe, and each SRAM by its select.
Synthesis keeps 354 clock gates (commit fb7dafe).

Clock trees
~~~~~~~~~~~

Each clock has its own tree from its pin, built after scan stitching with a
skew target of 25 ps, BUFx4 to BUFx12f buffers and clock wires on M4 to M7.
The ``clk`` tree enters in the middle of the south edge and ``ring_clk`` on
the west edge. Each SRAM clock pin hangs on its own clock gate, which the
tree builder balances against the flops around it. In run
route-1, with the SRAM clock pins hung on the register tree instead, they
were clocked about 100 ps late, hold at the SRAM data pins missed by 144 ps
and hold repair took about 18,800 cells.

After the clock-tree stage, with placement parasitics (run final-13):

============== ======= ================ =============== =========== ==================
clock          corner  insertion (ps)   range (ps)      skew (ps)   port registers
============== ======= ================ =============== =========== ==================
``clk``        SS      327.0            319.2 to 338.8  19.6        9.9
``clk``        FF      193.9            182.8 to 205.8  23.1        12.0
``ring_clk``   SS      175.1            173.7 to 177.5  3.8         2.4
``ring_clk``   FF      99.6             98.0 to 102.1   4.2         2.3
============== ======= ================ =============== =========== ==================

Insertion is the mean over the registers. The last column is the largest
distance of a port register from that mean, which the port budgets count
from. The SRAM clock pins lie within 10.1 ps of the register mean at SS and 8.3 ps
at FF on final-13.

Hold is repaired with 10 ps of margin after the clock trees and again on the
global routes, and each ECO round pads the ends under 12 ps up to 15 ps. The
input ports are repaired against a minimum external delay of -12 ps at
routing and in the ECO, so that the hand-off model keeps the hold margin that
flat timing needs (*Integration notes*, "Clock and port budgets"). The final
layout holds 12,964 hold buffers; the clock-tree stage put in 6,644, routing
6,224 and the ECO 166 (run final-13). On final-11 the ECO padded every end
under 15 ps, and its first round took 4,674 of the layout's 16,334 (run
full-14): the shift paths between flops on one leaf of the tree meet hold by
about 13.4 ps at FF, between the two targets (run route-4). On
release 1.1, run power-1 found that three quarters of them pad hops between
flops on different leaf nets of the tree.

Scan chains
~~~~~~~~~~~

The nine chains hold all 26,512 flops (run final-13). Chains 0 to 7 on ``clk``
hold 3,226 or 3,227 flops each, and chain 8 holds the 699 flops on
``ring_clk``. The
``clk`` flops are cut by height into eight strips of equal count, one for each
chain, in the order of the ``scan_in`` pins on the west edge. Each chain runs
east through the upper half of its strip in tiles 20 um wide and comes back
west through the lower half, so that both of its ends lie near the scan pins.
Inside a tile the flops behind one clock gate follow each other. Neighbours in
a chain then share most of their clock path. In run route-1 this order brought
shift hold repair from about 18,800 to about 5,100 cells. No chain ends on a
synchronizer flop. ``scan_en`` drives a buffer tree, of 662 buffers and 25
levels after scan stitching (run final-13). Ordering each chain by leaf net after
the tree was built cut the hops between leaf nets by three fifths, but it
lengthened the scan nets by a third and overflowed the global routes (run
final-6).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 2:1 with its long edge on the south, sized for
47% utilization with the macros counted. Flops are counted at the area of
their scan twin, because the swap comes after the floorplan (*Design review*,
B5). The outline was frozen at RTL freeze (commit 73c7281) from the
synthesized netlist of commit 08268d4 (run synth-2):

=============================================== ======= ===========
item                                            count   area (um2)
=============================================== ======= ===========
flops at SDFHx1 area (0.3645 um2)               22,279  8,120.7
other cells, about 0.108 um2 each               49,987  5,398.0
tap and end-cap cells (estimate)                6,200   180.8
fakeram_256x128, 16.72 x 84.0 um                8       11,235.8
fakeram_256x64, 16.72 x 42.0 um                 2       1,404.5
total                                                   26,339.8
=============================================== ======= ===========

At 47% the core needed 56,042 um2, which is 334.8 x 167.4 um at 2:1 (620 rows
of 0.27 um), and the outline gave 47.00%. The plan's estimate of 14,000
flops and 34,000 other cells had given 303 x 152 um. After the review
changes the outline was derived again in the same way from the netlist of
commit 930e108 (81,480 cells, 23,383 flops) and frozen at commit b161ad6. The
core is now 342.792 x 171.450 um (635 rows), and the figures below are for
that core.

The floorplan check counts 47.03% at the floorplan with the taps as inserted
(runs full-7 and final-13). The cells fill 52.22% after placement, 52.28%
after scan stitching, 54.39% after the clock trees, 55.44% routed and 55.48%
after the ECO (run final-13).

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The eight bank macros stand in a row along the north edge, flush with it, in
four facing pairs. In each pair the west macro is flipped (FN) and the east
one is not (N), so both pin edges face the channel between them. The channel
holds both banks' queues, pipelines and walkers. The SRAM pins, the read
register and the update stage are then a few micrometres apart, which keeps
cycle 5 short. Pairs stand back to back. Any sliver between them, set by the
placement grid, is covered by a placement blockage, because rows narrower than
14 um beside a macro get no tap cells.

The channel width follows from the width of the core. Of its 342.8 um, the
west corner takes 30.0 um and the nine macro widths across the row (eight
banks and the poison stack) take 150.48 um. The four back gaps, between the
pairs and between bank 7 and the poison stack, take 1.08 um each. The east
strip needs 14 um of rows beyond a 2 um halo and 0.5 um of margin, 16.5 um in
all. That leaves 141.5 um, or 35.32 um for each of the four channels once
rounded down to the 0.108 um grid. Each micrometre of gap between macros takes
a quarter micrometre from each channel.

After the positions are snapped to the grid, the final layout has channels
of 35.34 um, back gaps of 1.10 um and an east strip of 16.54 um (run
final-5). In the table the west edge of each macro is measured from the west
edge of the core. FN is the orientation that the floorplan script names MY,
and N is R0.

===================== ======== ============== ===========
instance              x (um)   orientation    pins face
===================== ======== ============== ===========
``u_bank[0].u_ram``   30.02    FN             east
``u_bank[1].u_ram``   82.08    N              west
``u_bank[2].u_ram``   99.90    FN             east
``u_bank[3].u_ram``   151.96   N              west
``u_bank[4].u_ram``   169.78   FN             east
``u_bank[5].u_ram``   221.83   N              west
``u_bank[6].u_ram``   239.65   FN             east
``u_bank[7].u_ram``   291.71   N              west
``u_poison.u_ram[j]`` 309.53   FN             east
===================== ======== ============== ===========

A channel offers 35.3 x 84 um, or 2,968 um2, to two banks. Each bank channel
holds 1,779 flops and about 980 um2 of cells at scan-flop area (run synth-2),
so the two banks would fill the channel to 66%. The placement's target
density is 50%, and part of each bank's logic therefore stands in the south
strip below the mouth of its channel. About 460 nets pass the mouth of each
channel (the two request buses in, two banks' responses and tracker hand-off
out), and the poison records add about 90 (estimate). The channels of banks 2
and 3 and of banks 4 and 5 lie wholly under the band and have no M7.

The routing stage reports the use of the gcells 10 um either side of each
mouth after global routing, and that of the south strip under the band (run
final-13):

============ ============= ======= ======= ======= ======= ======= =======
region       banks         M2      M3      M4      M5      M6      M7
============ ============= ======= ======= ======= ======= ======= =======
channel 0    0 and 1       51%     63%     57%     63%     81%     56%
channel 1    2 and 3       64%     76%     68%     74%     87%     blocked
channel 2    4 and 5       63%     81%     70%     79%     87%     blocked
channel 3    6 and 7       60%     64%     63%     62%     81%     56%
band strip                 63%     44%     70%     48%     81%     blocked
============ ============= ======= ======= ======= ======= ======= =======

The two channels under the band are the most used, and the global route of
the whole block ends with no overflow.

A net with pins in the upper parts of two channels is routed down one,
along the south strip and up the other, because over the macros the grid
takes M5 and M6 and, under the band, M7. The placer and the repairs judge it
by a straight estimate over the macros, so they leave it. On the layout of
the rotating tracker choices twelve such nets, with up to about 300 um of
wire, missed the slew limit by up to 545 ps (run route-5). Each ECO round
therefore gives every net between two channels whose slew exceeds 240 ps,
three quarters of the limit, a repeater 3 um below the mouth of each channel
that it joins (``flow/channel_bridges.tcl``). Moving the cells of such nets
out of the channels after placement was tried and dropped: their nets then
passed through the channel mouths, and global routing overflowed at that of
channel 2 (run route-5).

South strip
~~~~~~~~~~~

Below the macro row a strip of 342.8 x 87.5 um holds the two request
ingresses, the tracker in the middle between them and the response crossbar.
Each ingress stands above its request pins and each response port register
above its response pins. The request and response buses run east and west
along the strip and turn north into the four channel mouths, so no signal has
to cross a macro. A wire over a macro would need M5 to M7, which carry the power grid
and lose a third of M7 to the top level.

East poison corner
~~~~~~~~~~~~~~~~~~

The two poison macros are stacked at the east end of the macro row, back to
back with bank 7 and flipped (FN) so that their pins face east. The upper one
is flush with the north edge, and the lower one stands 2.16 um below it. That
gap is a multiple of both the row height and the M4 pitch, so the pins of the
lower macro also lie on M4 tracks (runs route-1 and route-2). The poison queue
and the poison port registers stand in the 16.54 um strip between the macros
and the east edge, next to the ``psn_*`` pins. Records from the banks reach
the corner along the south strip. This arrangement keeps the poison macros
out of the mouth of the fourth channel (*Design review*, B3).

West corner
~~~~~~~~~~~

The west end of the macro row, 30 x 84 um, holds the ring node, the ring
crossing and the reset control next to their pins on the west edge. The
central dead-agent mask register stands here, and its copies stand next to
the banks, the ingresses and the tracker that use them. The broadcast to the
copies runs down into the south strip and along it, about 330 um to the
farthest bank, in one cycle.

Pin order
~~~~~~~~~

The fabric pins stand on the south edge in this order from west to east:
``rsp0``, ``req0``, ``clk`` and ``rst_n``, ``req1``, ``rsp1``. Each bus is in
ascending bit order with its valid and ready pins beside it. The clock thus
enters in the middle of the south edge, close to the tracker and at the same
distance from the two halves of the macro row. The poison port is on the east
edge. The reset handshake, the ring port, ``ring_clk`` and ``ring_rst_n`` are
on the upper part of the west edge beside the west corner, and the scan pins
below them. Pins are placed on M4 and M5, below M7. The floorplan writes the
fabric order it placed to ``fabric_pins.csv`` (*Integration notes*, "Fabric
pins").

Reserved M7 band
~~~~~~~~~~~~~~~~

The top level reserves one third of the M7 tracks over the block for the
node's coherence ring. This is the contiguous band of M7 tracks over the
middle third of the die's width, 1,796 of the 5,390 tracks (tracks 1797 to
3592), from 114.992 um to 229.936 um measured from the die's west edge (run
final-5). It covers banks 3 and 4, 2.7 um of bank 2 and 7.0 um of bank 5. The
floorplan holds it as a routing blockage on M7 for all nets, supply nets
included, so no shape of the block lies in it. M8 and M9 do not exist in the
derived technology. The GDS of the final layout has no shape on M8, M9, V7 or
V8 and no M7 shape in the band (run full-7).

Power grid
----------

The grid is on M1 to M7. Under the reserved band there is no M7, so the
current drawn in the middle third of the block flows along M6 to the nearest
M7 strap outside the band, up to 57 um away. M6 is therefore the layer that
sets the drop, and it carries dense straps over the whole core.

============ =========== =========== ====================== =====================================
layer        direction   width (um)  pitch                  use
============ =========== =========== ====================== =====================================
M1, M2       horizontal  0.018       every row              standard-cell rails
M5           vertical    0.216       1.8 um for each net    over the core, VDD and VSS 0.072 um
                                                            apart
M5           vertical    0.12        2.16 um                over each macro, tied to its M4
                                                            supply pins
M6           horizontal  0.288       1.28 um for each net   over the whole core
M6           horizontal  0.544       every fourth pair      over the macros in the band, every
                                                            other one of them out to the nearest
                                                            M7 strap on each side and the rest to
                                                            10 um inside the band's edges
M7           vertical    0.288       4.0 um for each net    west and east of the band only, the
                                                            block's supply pins
============ =========== =========== ====================== =====================================

The M5 straps at a third of the usual pitch shorten the run of current along
the thin M1 and M2 rails, and at 0.216 um they spread the current of the cells
under the band over more of the M6 straps above them. The M6 straps are
0.288 um wide because the kit's via rules give bar vias to M5 and M7 for that
width only. In run route-1 uniform straps of 0.54 um measured worse, and
straps of 0.288 um at 1.2 um per net took the routed drop from about 2.2% to
1.9% against 1.5 um (commit 008f1dc). Over the macros in the band every fourth
pair is widened to 0.544 um after the grid is built, on the centre line of the
narrow strap, so the wide strap keeps the vias that the grid made. The kit
allows M6 only as rectangles, so the narrow strap is cut back 0.2 um from each
end of the wide one, and the vias over the cuts are removed. A wide pair with
the kit's 0.072 um spacing of wide M6 takes 1.232 um, and the pitch is the
next multiple of the M6 track, 1.28 um. The narrow pairs between the wide ones
leave M6 tracks to the signals that cross the macro row. Under the band M6
is the one layer on which they cross it from east to west, since the macros
take M1 to M4 and M7 is barred. With every other pair widened, global routing
of the mended RTL used 95% of M6 over the macros under the band and the routed
layout missed setup by 131.5 ps with 16 slew misses; with every fourth pair it
used 89%, and the layout met setup by 91.4 ps with none, for 0.05 and 0.10
points more of the flow's drop on VDD and VSS (run grid-4). Wires that run on
M7 outside the band come down to M6 at its edges, and with the rotating
tracker choices the router and the ECO's router left M6 shorts there, 10 um
either side of each edge (run route-4). Every other wide pair therefore stops
10 um inside the band, so that the edges keep the tracks of every eighth pair
widened and the interior those of every fourth. The M6 straps keep
clear of the macro edges, so that none is cut short where a macro grid begins.
The vias from M6 to M7 are bars of cuts at an 80 nm pitch, which keeps the
kit's 45 nm cut spacing. The M7 straps stay clear of the band edges.

The specification's limit is a static drop of 3% per rail at the slow corner,
18.9 mV of 0.63 V, with 5 mW for each fakeram_256x128 and 3 mW for each
fakeram_256x64. The macros draw 46 mW, or 73 mA on each rail. The grid is
designed for 2%, or 12.6 mV, and the rest is margin.

The layout of run final-4 had M5 straps of 0.12 um and M6 straps of 0.288 um
at 1.2 um per net over the whole core, and missed the 2% target. Its drop
analysis put the worst point in the middle of the band over the south strip,
at x = 171 um, y = 58 um (run ir-1). The M6 run to the nearest M7 strap
carried 78% of the 16.1 mV worst drop, the M5 straps 11% and the rails 10%.
The cells within 25 um of the worst point drew 8.3 mW, of which the clock
buffers of all levels drew about 0.4 mW. Most of the rest came from the
crossbar and the front ends of the eight banks, which gather there because the
requests from the south ports fan out to the banks at that point. The current
of the cells under the band, not that of the macros, therefore sets the drop.

The grid above lowers the resistance of the M6 run over the macros, and the
placement lowers the current under the band. During global placement a
screen holds the density to 40% over the middle 65 um of the band below the
macros (x = 140 to 205 um), which spreads the crossbar and the banks' front
ends towards the band edges. The screen is lifted before legalization, which
would fail on the tap cells under it. On the same grid the screen took the
placement stage's drop from 1.96% to 1.35% (run ir-1). On final-5 the cells
in the south strip under the band draw 21.7 mW, against 28.1 mW on final-4,
and those within 25 um of the worst point 2.8 mW. The cells that this screen
moves out gathered at the band's edges, below the mouths of the two
channels under the band, where global routing was tightest. Two more
screens of 50% over the 25 um edge strips below the macros send them on
past the band, where M7 is free. With them the tightest global-routing area
fell from 126% to 118% and the share of the die over 100% from 10.5% to
5.7% on the netlist with the SRAM clock gates (runs final-6 and final-7).

Under the south strip the M6 straps stay narrow, because the request buses
from the tracker to the banks and the poison gather from the banks to the
east corner cross the band there on M6. With every strap there widened to
0.544 um at 1.28 um (run grid-1) the drop was met at 1.52%, but global
routing used 100% of the strip's M6, setup fell to -6.4 ps after the ECO,
and the router left 800 Rect Only markers at the ends of the wide straps.
With every other pair widened there too and the straps cut free (run
grid-2), the strip's M6 was still 96% used. That layout routed with +12.6 ps
of setup and a drop of 1.87%, but the ECO's router left 27 markers and no
final layout was made. On final-13 the strip's M6 is 81% used (see "Macro row
and channels").

================================== ============== ========== ========== ==========
run                                stage          power      VDD        VSS
================================== ============== ========== ========== ==========
place-1 (M6 at 1.5 um, 3298a0b)    placed         130 mW     3.07%      3.20%
route-1 (M6 at 1.2 um, 008f1dc)    routed         107 mW     1.91%      1.95%
final-1 (09c75f1)                  placed         105 mW     2.07%      2.04%
final-1 (09c75f1)                  after ECO      121 mW     2.33%      2.34%
final-3 (2b40a7e)                  routed         130 mW     2.70%      2.70%
final-3 (2b40a7e)                  after ECO      110 mW     2.68%      2.69%
final-4 (751ba0a)                  after ECO      107 mW     2.52%      2.51%
grid-1 (strip straps widened)      after ECO      110 mW     1.52%      1.52%
grid-2 (every other pair widened)  routed         129 mW     1.87%      1.86%
grid-3 (69292dc)                   routed         132 mW     1.70%      1.70%
grid-3 (69292dc)                   after ECO      112 mW     1.63%      1.63%
final-5 (2b2f8a7)                  after ECO      113 mW     1.63%      1.63%
final-7 (c93bcb0)                  placed         no figure  1.38%      1.41%
final-8 (adbeeb9)                  after ECO      134 mW     1.56%      1.56%
final-10 (5deb9da)                 after ECO      129 mW     1.66%      1.67%
final-11 (f3f3fac)                 after ECO      132 mW     1.65%      1.65%
final-13 (3833523)                 placed         no figure  1.68%      1.70%
final-13 (3833523)                 after ECO      150 mW     2.06%      2.05%
================================== ============== ========== ========== ==========

These are the flow's own analyses, with the specification's SRAM powers and a
default toggle rate for the cells. They are estimates, because the SRAMs have
no power model beyond those figures. Until final-2 the analysis took its
supply from the SRAM Liberty, the first library read, and gave the drop as a
share of 0.7 V. From final-3 on the supply is set for the slow corner, so the
figures are shares of 0.63 V and about a tenth higher than before for the same
drop. Run final-5 meets the 2% design target at the default toggle rate with
1.63% on each rail, which leaves 1.37 points of the 3% limit to the node's
grid. The drop analysis, which reads the layout afresh, gives 10.7 mV (1.70%)
on final-5, with the worst point at x = 170 um, y = 86 um, in the middle of
the band just below the macro row. The M6 run still carries four fifths of it.
The sign-off IR check takes its activity from the ``workload`` run instead and
measured 1.31% on VDD and 1.29% on VSS at 86.8 mW on final-5, with the worst
points at banks 4 and 3 under the band, against 1.61% and 1.66% on final-4
(runs full-7 and full-6), also an estimate for the same reason. On final-8
the flow's analysis gives 1.56% on each rail at the default toggle rate,
within the 2% target, and sign-off measures 1.14% on VDD and 1.12% on VSS at
71.3 mW, the SRAMs now drawing only in the cycles that select them. Its placement stage no longer prints the power it used.
From final-10 on, the M6 straps over the macros under the band are widened
one pair in four instead of one in two. On final-11 the flow gives 1.65% on
each rail, and sign-off measures 1.30% on ``VDD`` and 1.28% on ``VSS`` at
73.2 mW (run full-14). On final-13 the flow's analysis rises to 150 mW and
gives 2.06% on ``VDD`` and 2.05% on ``VSS``, over the 2% design target.
The power analysis does not follow the case analysis that holds ``scan_en``
low in the ``func`` mode, and at the default activity ``scan_en`` opens
every clock gate and selects every scan input half of the time. The chains
are stitched by location, so the propagated activities move with the
placement, and final-13 reads 17 mW more than final-11 from scan stitching
on. With ``scan_en`` held low the analysis reads 1.17% on ``VDD`` and 1.15%
on ``VSS`` on final-13 (run power-3). The flow's stage figures above keep
the default activity on ``scan_en``, so that they compare from layout to
layout. Sign-off, from the ``workload`` activity, measures 1.37% on ``VDD``
and 1.35% on ``VSS`` at 73.7 mW (run full-17), within the 3% limit.

The block's 3% is measured from its supply pins. The drop in the top
level's grid adds to it (*Integration notes*, "Metal stack and supply").

Power
-----

Sign-off computes the power at SS from the ``workload`` run's activity on
the routed netlist, with the parasitics it extracts, and adds 5 mW for each
directory SRAM and 3 mW for each poison SRAM to the instances' own power.
``make power-run power-tables`` repeats that computation for the current
layout and sorts its instance table by unit, cell class, threshold flavour,
the stage that added each cell and the pin each hold cell pads.

On release 1.1 (run power-1) the macros' Liberty drew 25.7 mW of the
40.8 mW of the instances, 24.3 mW of it at their clock pins, which the
Liberty charges 1.345 pJ for every edge. Each SRAM is therefore clocked
only in the cycles that select it (see "Memories"):

====================================== ============ ============ ============
figure                                 power-1      power-2      final layout
====================================== ============ ============ ============
power at SS                            86.8 mW      71.3 mW      73.7 mW
the macros' Liberty                    25.7 mW      11.0 mW      11.1 mW
standard cells                         15.1 mW      14.3 mW      16.6 mW
leakage of all instances               3.2 mW       3.0 mW       3.9 mW
====================================== ============ ============ ============

Run power-2 is the routed layout of final-6 before its ECO, and the last
column that of final-13, from the whole sign-off run full-17.
Of the standard cells' power the flops take about a third and the clock buffers nearly as much, almost all at
their clock pins and in the tree's wires. The 12,964 hold cells draw
0.20 mW. The leakage of the LVT and SLVT cells is 2.6 mW at SS (run full-17), of which
a swap to RVT where setup allows could save some 1.3 mW (estimate). That
swap and a leaf-net order of the scan chains were not made, since neither
is needed for the power target.

Throughput and walk time
------------------------

The acceptance workload presents a flit on both request ports in each cycle,
with addresses spread evenly over the eight banks and their sets. Each of the
32 agents models a cache of 64 lines of this slice, so once its cache is full
an agent evicts a line before it reads a new one. Each snoop is acknowledged
within 16 cycles. In steady state about 48% of the flits are reads, 43%
evictions and 9% acknowledges (run bench-5). Reads outnumber evictions because
a copy that a snoop invalidates leaves its cache without an eviction and is
replaced by a read, and because an upgrade of an exclusive copy is a read with
no eviction. The reset domain holds 8 agents, which hold
512 lines in the modified state. The masks are written and committed over the
ring before the reset, since the default masks give each domain four agents.

Reads and evictions reach the banks, and acknowledges go to the tracker alone.
Each bank therefore gets 2 x 0.9 / 8, about 0.23 lookups a cycle. A lookup
takes two SRAM cycles, a read and a write-back, so live traffic uses about
45% of a bank's SRAM cycles. The response ports carry about 1.2 flits a cycle,
60% of their capacity. Eight-entry bank queues keep the request ports from
waiting on a busy bank (*Design review*, B1). A burst of several agents to
one bank can still fill its queue for about 20 cycles, because a lookup that
changes its set serves at most one request in two cycles. The flits behind
it wait in the ingress hold, which drains in the cycles whose flit needs no
bank, mostly acknowledges. Over 60,000-cycle windows the hold of a port
reached 7 flits, a hold of 8 lowered ready on 1 of 100 seeds and a hold of
16 on none of 200 (run bench-13w, *Design review*, D6), also on the RTL
with the rotating tracker choices (run bench-15w).

A walker needs at most two SRAM cycles per set, 512 for the 256 sets. In the
55% of SRAM cycles left over that takes about 930 cycles, or about 1,000 with
the set interlock. This is conservative, because fenced flits no longer reach
the banks. Under any traffic, the walker's priority after 32 lost cycles
bounds the walk. With both request ports on one bank in every cycle the done
report came 8,582 cycles after the accept (run c4_hot_bank of bench-5),
against the bound of 12,240 that the run checks. The 512 poison records come
at about one in two cycles during
the walk, against one a cycle that the poison port drains, and the 512-entry
queue holds them all if the port stalls. The drain waits at most for the
16-cycle acknowledges and the last poison records. The done report is
expected about 1,100 cycles after the reset is accepted, 500 cycles inside
the limit of 1,600 (estimate). This assumes that the poison port is ready,
since the drain waits for the last record to leave.

The targets are at least 2,000 request flits accepted per 1,000 cycles over
the sustained window, which allows no cycle with a request port not ready,
and at most 1,600 cycles for the walk.

The ``workload`` run measures 2,000 flits per 1,000 cycles, a walk of 1,226
cycles and a response-port occupancy of 61% (run bench-1, commit 08268d4).
The walk, counted from the accept to the done report and so with its drain,
is about 130 cycles longer than estimated and 374 cycles inside the limit.

Sign-off names
--------------

======================== ==========================================================================================
item                     name
======================== ==========================================================================================
level                    ``prs_slice``
configuration            ``signoff/prs_slice.toml``, which includes ``signoff/prs_slice.limits.toml``
modes                    ``func``, ``shift``
clocks                   ``clk``, ``ring_clk``
throughput               ``FIGURE requests_per_kcycle N`` from the ``workload`` run, request flits accepted per
                         1,000 cycles over the sustained window (``bench_requests_per_kcycle``)
walk time                ``FIGURE walk_cycles N`` from the ``workload`` run, from the reset request accepted to the
                         done report presented (``bench_walk_cycles``)
lookup latency           ``FIGURE lookup_latency_cycles N`` from the ``latency`` run alone, the longest accepted to
                         sent latency of conflict-free lookups (``bench_lookup_latency_cycles``)
======================== ==========================================================================================

The testbench runs are selected with ``+test=NAME``. The ``workload`` run
also gives the switching activity for the power and IR checks. The
project's scripts measure what the sign-off command does not: the outline
and utilization, the SLVT share, shapes in the reserved M7 band and on M8 and
M9, skew and insertion delay, the scan chains and a four-state check that no
control output is unknown after reset.

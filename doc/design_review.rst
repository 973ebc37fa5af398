Design review
=============

The plan of ``prs_slice`` was reviewed from the requirements and the plan
alone, before any design work, by working concrete cases through it and
recomputing its budgets. Each finding below is shown by its failing case, and
the plan was fixed for each of them. Later changes to the architecture get the
same review, and their findings join this table. Findings R1 to R6 come from
a second reading of the plan. R5 and R6 are settled as rules on the agents,
with no change to the RTL, and the rule that settled R3 is superseded by the
fix of D1. R7 comes from the port counts of the testbench run
``c4_hot_bank``, and R8 and R9 from a review of the port priorities of R7 and
of their wait bound. R10 comes from a review of the SRAM clock gates. D1 to
D4 were found after release 1.2 was laid out, D1 to D3 at the ports of the
laid-out design and D4 in a simulation of ``ring_cdc`` with delays. D5 and D6
were found at the ports of the layout of the mended RTL.

The result column gives the outcome of the covering test or run, with the
run that measured it. The runs are recorded in ``runs/``. The Murphi models
run outside CI and are described with the models.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 16 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Result
   * - O1
     - A read of X misses in set s and evicts line V at its update stage. A
       read of V accepted a few cycles earlier found no tracker entry for V,
       misses once X has replaced V, and is granted from memory before V's
       modified owner has written back, so two transactions are open on V.
     - high
     - The tracker allows one open transaction per bank and set instead of
       per line, so nothing else in the set runs while a victim is evicted.
       The victim's acknowledges are kept in a second vector of the same
       entry.
     - ``victim``, and the pipeline model in ``make model``
     - pass: ``victim`` (runs bench-1, full-1). As built, the entry keeps one
       vector and the snooped tag, since a lookup sends at most one snoop
   * - O2
     - B's grant waits at a stalled response port after its entry has
       closed. C's read of the line finds B as owner and its snoop to B
       leaves first on the other port. B acknowledges clean, C is granted,
       and B then installs its grant, which gives two writers.
     - high
     - The entry stays open until a response port has accepted the grant.
       Integration must deliver the messages for one agent in the order in
       which the two ports accepted them.
     - ``grant_order``, and the message model in ``make model``
     - pass: ``grant_order`` (runs bench-1, full-1)
   * - O3
     - A live read of set s issues in cycle c and will write sharers {4, 9}.
       The walker reads s in cycle c+1, removes a dead agent from the old
       vector {4, 20} and writes {4}, so agent 9 is lost. This is expected
       about six times per walk.
     - high
     - Each read of a set, the walker's included, waits while that set has
       been read and not yet written back.
     - ``walker_race``, and the pipeline model in ``make model``
     - pass: ``walker_race`` (runs bench-1, full-1)
   * - O4
     - All tracker entries wait for acknowledges and a read stands at the
       head of each request port. The acknowledges queue behind the reads,
       and nothing frees an entry.
     - high
     - The ingress never waits for the tracker. A read that finds no free
       entry is retried, and acknowledges need no entry.
     - ``tracker_full``, and the message model with two tracker entries in
       ``make model``
     - pass: ``tracker_full`` (runs bench-1, full-1)
   * - O5
     - With a full directory each read costs a grant and a victim snoop.
       That loads the two response ports to 100%, and the queues before them
       grow without bound.
     - high
     - The acceptance workload is defined: agents with 64-line caches that
       evict before they read, about 45% reads, 45% evictions and 10%
       acknowledges. It loads the response ports to about 60%.
     - ``workload``, with ``requests_per_kcycle`` and the response-port
       occupancy
     - pass: 2,000 flits per 1,000 cycles, response ports 61% busy (run
       bench-1)
   * - L1
     - The victim eviction of O1 writes a second entry for V without a
       search. An acknowledge can then match the wrong entry and leave the
       other one waiting for ever.
     - high
     - As O1.
     - ``victim``
     - pass: ``victim`` (runs bench-1, full-1)
   * - L2
     - A lookup that updated before the mask arrived holds the snoop vector
       {9, 20} in a stalled stage. The tracker has cleared its vectors on the
       mask's arrival and then receives this one with dead agent 9, which
       never acknowledges, so the line stays locked and the drain never ends.
     - high
     - The tracker keeps a mask copy aligned with the banks and ANDs it into
       each vector when written and in each cycle while the fence holds.
       An owner-modified flag makes the poison decision whenever the owner is
       removed.
     - ``grant_order`` (mask arriving while a response port stalls), and the
       message model in ``make model``
     - pass: ``grant_order`` (runs bench-1, full-1)
   * - L3
     - One flipped bit in an acknowledge makes the ingress drop it, and its
       tracker entry waits for ever.
     - high
     - Request flits carry no parity, and their 80 bits hold a 24-bit return
       route instead. Directory parity errors are counted and reported with
       bank, set and way, and the way is used as read.
     - ``parity``
     - pass: ``parity`` (runs bench-1, full-1)
   * - L4
     - After an even number of mask commits the toggle crossing looks idle
       after a core reset alone, so the core keeps an all-zero mask. A later
       domain reset fences and poisons nothing, and its done report still
       comes.
     - high
     - On leaving reset the core asks the ring node for a full mask refresh,
       and the request ports and ``rstc_req_ready`` stay low until the
       refresh and the SRAM initialization have ended. A scrub in progress at
       a core reset is abandoned and must be named again. A ring reset alone
       leaves the core's masks in place. Both crossings are four-phase
       handshakes that return to idle when either side is reset.
     - ``core_reset``, ``ring_reset``
     - pass: ``core_reset``, ``ring_reset`` (runs bench-1, full-1)
   * - L5
     - The ring has no ready. A packet that arrives while the node is still
       held in reset by its synchronizer is lost.
     - medium
     - The ring forwarding path has no reset, so a node in reset passes
       packets on unanswered and the ring master sends them again. Gating the
       core's ready outputs with the raw ``rst_n`` pin was also proposed and
       not taken. The logic behind the ports enters reset at the
       synchronizer's output, and the ready outputs are low from that cycle
       on. A gate on the raw pin would put an asynchronous path from a pin
       to a port output, which could cut a ready in the middle of a cycle,
       and a flit accepted before the reset is lost with the rest of the
       state in flight in any case.
     - ``ring_reset`` (packet in the first ring cycle after ``ring_rst_n``
       rises), ``core_reset`` (valid held across the fall and rise of
       ``rst_n``)
     - pass: ``ring_reset``, ``core_reset`` (runs bench-1, full-1)
   * - B1
     - In a queue model of 100,000 cycles with random banks, four-entry bank
       queues accepted 1.984 requests a cycle (1.967 during a walk), six
       entries 1.9985 and eight entries 2.000, against a target of two.
     - high
     - Eight-entry bank queues, with the area estimate restated.
     - ``workload``, with ``requests_per_kcycle``
     - pass: 2,000 flits per 1,000 cycles, also during the walk of 1,226 cycles
       (run bench-1)
   * - B2
     - With the middle third of M7 reserved, the banks under it and the
       tracker draw their current through up to 50 um of M6 to the nearest
       M7 strap. With the stock M5 and M6 straps the macros alone drop
       21.7 mV (3.4%) at 0.63 V.
     - high
     - M6 straps under the band are widened to about 0.54 um at a pitch of
       4 um or less for each net, the grid is designed for 2%, and the drop
       is judged at the slow corner.
     - ``signoff run --only power,ir`` with the specification's macro powers
     - pass: 1.57% on VDD and 1.64% on VSS in the sign-off IR check (run
       full-1), after a miss of 3.07% and 3.20% on the first floorplan (run
       place-1). The M6 straps are built 0.288 um wide at 1.2 um per net, since
       the kit has bar vias for that width only. On the mended RTL every fourth
       pair over the macros under the band is widened to 0.544 um, which
       leaves M6 to the wires that cross the macro row there, and sign-off
       measures 1.29% on VDD and 1.27% on VSS (runs grid-4 and full-11)
   * - B3
     - Placed side by side in the south strip, the poison macros stood under
       the mouth of the fourth channel and left 22 um there for about 460
       nets.
     - medium
     - The poison macros are stacked at the east end of the macro row with
       their pins facing east, and the poison queue stands between them and
       the east edge.
     - global-route congestion at the channel mouths
     - pass: no overflow after global routing, at most 71% of M4 used at a
       channel mouth (run final-1)
   * - B4
     - Loading the response port register at edge 7 puts the handshake at
       edge 8, the limit, and any conflict for a port makes it nine.
     - medium
     - The response goes from the update register through the crossbar into
       the port register at edge 6. The bank's output register holds a
       response only while the ports are busy.
     - ``latency``, with both ports issuing in one cycle
     - pass: 7 cycles (runs bench-1, full-1)
   * - B5
     - Flops become SDFHx1 (0.3645 um2) after the floorplan instead of
       DFFHQNx1 (0.2916 um2). That adds about 1,000 um2 and gives about 49.3%
       utilization at placement against 47%.
     - medium
     - The outline is sized with all flops at scan-flop area, plus taps,
       which gives a core of about 303 x 152 um.
     - the floorplan check's utilization on the placed design
     - pass: the outline was sized again from the synthesized netlist, 334.8 x
       167.4 um, 47.05% at the floorplan and 48.05% placed (run final-1)
   * - M1
     - Found by the message model. Agent A holds X and evicts it while B's
       read of X holds the set open, so the evict is retried. A then reads X
       again and is granted before it sends the evict once more. The resent
       evict removes A from the directory while A holds X, and a later read
       unique never snoops A.
     - high
     - As R3: an evict is never retried, so it is never sent again after a
       read. Integration delivers one agent's requests in order through one
       request port.
     - as R3, and the message model with the fault switch
       ``RequestsUnordered`` for the order of one agent's requests
       (counterexample 7 of the models' description)
     - as R3. The fault ``RequestsUnordered`` fails as listed, on a copy
       that the directory no longer lists (``make model-faults``, commit
       e270f24)
   * - M2
     - Found by the message model. A lookup for a live requester leaves a
       downgrade for a dead modified owner in a bank output stage while the
       fence comes up. The walk ends and the tracker has no entry of the
       domain, so done can be reported before the tracker queues the poison
       record for that owner.
     - high
     - The drain also waits for every bank output stage that holds a snoop
       vector naming a dead agent.
     - message model (decision 3 of the models' description); testbench
       ``grant_order`` holds the response ports across the mask's arrival,
       and ``m2_drain_snoop`` holds the snoop in a bank output stage or a
       response port in five orders
     - pass: in ``m2_drain_snoop`` the tracker queues the record 8 cycles
       after the accept and it leaves before the done report in every order,
       since the RTL decides the poison at the lookup; with ``+break_m2`` the
       run fails (bench-3)
   * - R1
     - Dead agent D holds X modified. The walker queues X's poison record and
       writes the way invalid while the poison port stalls. Live B reads X,
       misses and is granted exclusive from the old memory data. When B
       writes X back, the late poison write destroys B's data.
     - high
     - The way becomes poison-pending, modified with no sharer, until the
       port has accepted its record. Reads of the line are retried, its evict
       changes nothing and it is never a victim. A tracker entry that queues
       a record holds its set and its grant until the record has left.
     - ``c1_stalled_poison`` and the testbench's poison order check. Both
       models assert that no live grant names a line whose record is unsent,
       with the fault switch ``PoisonNotAwaited``
     - pass: ``c1_stalled_poison`` passes in bench-2 and failed before the
       fix; both models pass and the fault fails (model-2)
   * - R2
     - Live A holds X modified. D of domain 1 reads X unique, the lookup
       writes X modified by D and snoops A. Domain 1 is reset, A writes back
       and acknowledges, and the walker poisons X as D's line, so A's good
       data is lost though D was never granted. A read unique that missed
       and whose grant is still at a port does the same.
     - high
     - A dead agent's lines are poisoned only where it was granted. An entry
       of a dead requester whose grant no port has accepted is held, its line
       is scrubbed to invalid with no record, and the entry is freed after
       that scrub. The walker waits before a set with an open entry.
     - ``c2_ungranted`` and the testbench's poison cause check. Both models
       assert that every record names a line its agent was granted, with the
       fault switch ``UngrantedPoisoned``
     - pass: ``c2_ungranted`` passes in bench-2 and failed before the fix
       (bench-2, first part); both models pass and the fault fails (model-2)
   * - R3
     - A evicts X while X's set has an open transaction, and the evict is
       retried. The transaction closes, A reads X and is granted, and A's
       resent evict then removes A from the sharers while A holds X. This is
       M1.
     - high
     - Superseded by the fix of D1. An evict is never retried, and an evict
       on an open set is executed in its bank's order, so no evict is sent
       again after a read of its line.
     - ``c3_evict_retry``, which now checks that an evict on an open set is
       executed, and the message model with the fault switch
       ``EvictRetried`` (counterexample 6 of the models' description)
     - pass: ``c3_evict_retry`` passes (run bench-11) and fails on the RTL
       of release 1.2, where the evict is retried (run bench-11m). The
       message model passes with
       2,310,484 states in 59 s on two threads, and the fault
       ``EvictRetried`` fails as listed (``make model`` and ``make
       model-faults``, commit e270f24)
   * - R4
     - Two request ports send reads and evicts to ever different sets of one
       bank and keep each of its SRAM cycles busy. Live requests rank above
       the walker, so the walker never issues and the domain reset never
       ends.
     - high
     - A walker that has lost 32 cycles in which it wanted an SRAM read takes
       the next issue slot ahead of a live request. The walk then ends within
       a bounded time under any traffic.
     - ``c4_hot_bank`` and the testbench's walk time check. The pipeline model
       has too few requests to show it
     - pass: with both ports on one bank the done report comes 8,582
       cycles after the accept (bench-5; 11,407 in bench-4 before the port
       priorities of R7), within the 12,240 that the run checks, and none
       came within 12,240 before the fix (bench-2a)
   * - R5
     - Agents that take a snoop only when they have room to queue its
       acknowledge deadlock the slice when the acknowledges wait on the
       request ports behind reads, whose banks stall on busy response ports.
     - high
     - Agents take snoops and grants without waiting for their requests and
       buffer an acknowledge for each snoop they can have outstanding, at
       most 32 (an assumption of the interface). No RTL change.
     - ``c5_ack_buffer`` and the testbench's acknowledge buffer check, and the
       message model's assertion that an agent's buffer is never full when a
       snoop arrives. No model reaches the deadlock itself
     - pass: ``c5_ack_buffer`` reaches 32 unanswered snoops at one agent and
       never refuses one, and with ``+break_c5`` (a buffer of one) its
       watchdog fires (bench-2)
   * - R6
     - An agent that turns an exclusive copy into a modified one without a
       request writes data that the directory holds as clean. When its domain
       is reset the way is exclusive, no poison record is written, and the
       data is lost without a trace.
     - medium
     - An exclusive copy is clean and read-only. An agent writes only in the
       modified state and sends read unique first (an assumption of the
       interface). No RTL change.
     - ``c6_exclusive_clean`` and the testbench's poison lost check, and the
       message model's invariant that no invalidation without poison loses
       dirty data, with the fault switch ``SilentUpgrade``
     - pass: ``c6_exclusive_clean`` passes and fails with ``+break_c6``
       (bench-2); the fault fails in the message model (model-2)
   * - R7
     - Both request ports offer a flit to one bank in every cycle. Port 1
       counts the oldest flit of port 0 as ahead of its own for a free queue
       entry, port 0 never counts port 1's, and the queue writes port 0
       first, so port 0 takes every entry that the bank frees. Port 1 also
       loses every same-set collision and the last free tracker entry. In
       ``c4_hot_bank`` port 1 carried 21 flits against 5,696 on port 0 while
       the load lasted, and the agents bound to port 1 made almost no progress.
     - high
     - Each bank has a queue priority and a same-set priority, and the
       tracker one for its last free entry. Each passes to the other port
       whenever both contend (*Interface*, "Port priority"), so the ports
       enter a contested queue in turn and a flit waits at most 40 cycles
       under a one-bank load. The reference model follows the same-set
       priority from the collisions that it sees at the ports.
     - ``r7_port_share``: both ports load one bank, each port carries
       between 45% and 55% of the accepted flits, and no flit waits longer
       than the bound of *Interface*
     - pass on the fixed RTL (bench-5, commit 2b40a7e): in
       ``r7_port_share`` ports 0 and 1 carried 50.1% and 49.9% of the flits
       to the bank and no flit waited more than 4 cycles, and in
       ``c4_hot_bank`` they carried 2,110 and 2,097 flits. On the RTL before
       the fix ``r7_port_share`` fails, with 99.1% of the flits on port 0 and
       a wait of 822 cycles on port 1. The reference
       model with the alternating same-set priority fails ``workload``,
       ``victim``, ``backpressure``, ``random2`` and ``c5_ack_buffer`` on the
       RTL before the fix
   * - R8
     - A read collision in bank 2 set 7 while many tracker entries are free
       passes bank 2's same-set priority to port 1, and the tracker priority
       stays with port 0. 31 of the 32 tracker entries are then held open.
       Both ports accept a read of bank 2 set 7, with different tags, at one
       edge while one entry is free. Port 0's read loses the same-set rule, and port 1's read loses
       the tracker contest, which was decided on port 0's search alone. Both
       are retried, the entry stays free, and both priorities pass, to
       opposite ports again. Agents that send their reads again in step are
       never granted.
     - medium
     - A read that loses a same-set collision takes no part in the tracker
       contest. Each port contends with its read search less a lost
       collision, which comes from the two port registers and the registered
       same-set bit, so it adds no path through the tracker search. When only
       the winner of the collision searches, it can take the last entry and
       the tracker priority does not move (*Interface*, "Port priority"). The
       reference model leaves a read that loses a collision out of its count
       of open reads.
     - ``r8_tracker_collide``: the priorities set apart by a read collision
       while entries are free, 31 entries held, then 8 rounds of colliding
       reads of one set with one entry free, and every round grants one of
       the two reads
     - pass on the fixed RTL, 8 of 8 rounds grant a read, alternating
       between the ports (bench-6, commit f3847ef). On the RTL before the
       fix the run fails with both reads retried in all 8 rounds
   * - R9
     - ``ring_rst_n`` is held low after ``rst_n`` rises. The core ends its
       initialization but stays not ready, since the mask copy from the ring
       node cannot end, and the request ports stay low. A flit then waits
       longer than the 40 cycles of the wait bound, whose condition was only
       that the initialization be over.
     - low
     - The bound is stated for a core that is ready (STATUS[5]), which comes
       only when the initialization and the mask copy have both ended, and
       the edge from which its cycles are counted is given (*Interface*,
       "Port priority").
     - the restated bound, with no new run
     - no run
   * - R10
     - The SRAMs are clocked only in cycles that select them (run power-1).
       The fakeram model drives its read data unknown after an edge without
       select, while a gated macro gets no edge and keeps its last word. A
       read register that loads after a cycle without a read of its own
       would now take that stale word silently, where the four-state runs
       showed an unknown before. In shift mode ``scan_en`` opens the gate,
       so the macros see every edge with whatever select the chains hold.
     - medium
     - None needed. The read register loads only on ``s1_advance``, which
       is true only in the cycle after the stage's own read or its re-read
       after a lost cycle, so the word it takes is always from an edge with
       select. In shift mode the macros were clocked at every edge before
       the change as well. The gate's enable is the select itself, whose
       setup at the gate is timed at SS with the same uncertainty.
     - the 21 bench runs on the RTL, equivalence and gate simulation of the
       final netlist in the sign-off run
     - pass with the same figures as before the change: latency 7 cycles,
       2,000 requests per 1,000 cycles, walk 1,226 cycles, one-bank walk
       8,582 cycles (commit fb7dafe); equivalence and 24 of 24 gate
       simulations pass on the layout of final-7 (run full-8)
   * - D1
     - A dead agent's written-back line gets a poison record. (a) Agent 14
       of domain 3 holds line 0xfa628 (bank 0, set 197) modified, writes it
       back and sends evict, which port 0 accepts one edge before the reset
       of domain 3 is accepted. The evict is looked up as a scrub, and about
       10 cycles later a record for 0xfa628 naming agent 14 leaves. (b)
       Agent 3's evict of 0x7d0058 meets a set held open by a live read and
       is retried. The retry reaches agent 3 after the reset of domain 0 is
       accepted, the evict is never sent again, and the line is poisoned
       once the set closes. (c) Agent 21's evict of 0x7d0a00 is queued
       behind live agent 9's evict of another line of bank 0 set 64, and
       domain 5 is reset before either is looked up. The lookup of agent 9's
       evict poisons 0x7d0a00. (d) Agent 14's evict of its modified line
       crosses the snoop of agent 4's read unique, and domain 3 is reset
       before agent 14 acknowledges. The tracker queues a record and
       poisons agent 4's grant.
     - high
     - An evict is never retried, also on an open set, and only two reads
       collide in the same-set rule. A dead agent's own evict makes its way
       invalid with no record. A lookup or walker poisons a dead owner's way
       only once the poison gate is open, when every request of a dead agent
       accepted before the mask has been looked up and the tracker holds no
       entry of a dead requester. The walkers start when the gate opens. An
       evict, unless its agent holds the line exclusive or modified, clears
       the modified owner of the entry that snooped it, and the tracker
       decides on a dead owner only once the domain's requests have reached
       it.
     - ``d1_evict_scrub``, ``d1_evict_retried``, ``d1_evict_queued`` and
       ``d1_evict_snooped`` for cases a to d, and the message and pipeline
       models in ``make model``
     - pass: the four runs pass (run bench-11) and fail on the RTL of
       release 1.2, the downgrade rounds of ``d1_evict_snooped`` also on
       that of commit f6c405a (run bench-11m)
   * - D2
     - Live agent 8 holds X (0xbb8018, bank 0, set 3) modified. Agent 4 of
       domain 1 reads X unique, and live agent 9's evict of another line of
       the set, decided with the set closed, is queued behind it. X becomes
       modified for agent 4 and agent 8 is snooped. Domain 1 is reset before
       agent 8 acknowledges, and the lookup of agent 9's evict poisons X as
       agent 4's line, though agent 8 then writes its good data back.
     - high
     - The poison gate of D1 stays closed while the tracker holds an entry
       of a dead requester, so no lookup poisons the line of a held entry.
       The tracker's scrub makes it invalid with no record.
     - ``d2_held_line``, and the message and pipeline models in ``make
       model``
     - pass: ``d2_held_line`` passes (run bench-11) and fails on the RTL of
       release 1.2 (run bench-11m)
   * - D3
     - Under the acceptance workload port 0 accepts two evicts of open sets
       at consecutive edges and retries both, which fills its retry buffer
       of two flits. The flits accepted at the next two edges fill the hold
       behind it, and ``req0_ready`` is low for a cycle. Over 60,000 cycles
       119,999 flits were accepted on three of four seeds.
     - medium
     - The retry buffer of each ingress holds four flits, so a decided flit
       waits behind it only when four retries are waiting. Evicts are not
       retried at all (D1).
     - ``d3_retry_pair``, and the ready check of the ``workload`` run
     - pass: ``d3_retry_pair`` and the ``workload`` run pass (run bench-11),
       and ``d3_retry_pair`` fails on the RTL of release 1.2 (run
       bench-11m). Over 60,000-cycle windows 4 of 8 seeds still showed 1
       to 5 cycles with a request port not ready, with no retry near (run
       bench-11w), which D6 mends
   * - D4
     - ``rst_n`` is held low for 4 to 16 cycles of ``clk`` just after the
       core has raised a status request and before the ring side has
       acknowledged it. The core reloads ``status_hold`` in its first cycle
       after the reset while the ring side can still capture it under the
       old request. In a simulation with delays the capture came 20 ps after
       the reload at 6 of 332 start points. STATUS and the counter registers
       can then read values that never existed for about six ring cycles.
     - medium
     - After a core reset ``ring_cdc`` neither reloads ``status_hold`` nor
       raises a status request for 32 cycles, which outlasts the ring side's
       capture under the dropped request and the return of its
       acknowledge, so the snapshot never changes while that request is
       high and not yet acknowledged.
     - ``d4_status_reset``
     - pass: ``d4_status_reset`` passes (run bench-11) and, on the RTL of
       release 1.2, finds 146 of 1,328 resets with the snapshot reloaded
       under a capture (runs bench-10m and bench-11m)

   * - D5
     - Agent 14 holds 0x128e028 (bank 0, set 5) modified. Live agent 25's
       read unique of the line snoops agent 14, which writes the data back
       and sends ack dirty. Port 0 accepts the ack dirty at the edge at
       which the reset of domain 3 is accepted, or the fabric delivers it 1
       to 8 cycles later. The tracker queues a poison record for the line
       and agent 25's grant is poisoned, although memory holds the good
       data. The same holds for read shared.
     - high
     - A dead agent's acknowledge passes the fence. An acknowledge from an
       entry's modified owner clears the owner, matched by the owner's
       number because the mask clears the vector, and wins over the mask in
       the same cycle. The tracker decides on a dead owner only after its
       acknowledge window (D7), so an acknowledge accepted by the 32nd edge
       after the accept at which its port is ready counts. Integration
       delivers the acknowledges sent before the accept by then.
     - ``d5_ack_dirty_reset``, the last 64 rounds of ``m2_drain_snoop``
       (the same case in each tracker entry), and the message and pipeline
       models with the faults ``FenceDropsAck`` and ``AckNotAwaited``
     - pass: ``d5_ack_dirty_reset`` passes (run bench-13) and fails on the
       RTL of commit b2c5b37 from the acknowledge at the accept on (run
       bench-13m). ``m2_drain_snoop`` passes and fails on that RTL (run
       mut-9). Both models pass and the three faults fail as listed (run
       model-3)
   * - D6
     - Under the acceptance workload a burst of reads and evicts to one
       bank keeps its queue full for about 20 cycles, since each lookup
       that changes its set takes two SRAM cycles. The ingress kept two
       decided flits behind its port register, so a port was not ready for
       a cycle on some seeds over 60,000-cycle windows.
     - medium
     - Each ingress keeps up to 16 decided flits in order behind its port
       register, and ``ready`` is low only when the hold cannot take the
       flit in the port register and one more. A hold of 8 still failed
       on 1 of 100 seeds, where the hold of a port reached 7 flits.
     - ``d6_ready_workload``, and the ready check of the ``workload`` run
     - pass: ``d6_ready_workload`` passes on seeds 1 to 8 (run bench-13), and
       on the RTL of commit b2c5b37 its held-queue part fails on every seed
       and its windows on 7 of 8 (run bench-13m)
   * - D7
     - Agent 21 holds 0x1770981 (bank 1, set 48) modified, and live agent
       11's read unique of it on port 1 snoops agent 21. Both response
       ports stall, and reads of other lines of the open set fill port 1's
       retry buffer and hold, so ``req1_ready`` is low. Agent 21's ack dirty
       waits first at port 1 as the reset of domain 5 is accepted at A. The
       tracker decided at A + 33, queued a record for the line and poisoned
       the grant, and port 1 took the ack dirty at A + 64.
     - high
     - The acknowledge window counts, for each request port, the edges
       after the accept at which the port is ready, and closes one edge
       after both counts reach 32. Integration delivers an acknowledge sent
       before the accept by the 32nd edge at which its port is ready.
     - ``d7_ack_port_held``
     - pass: ``d7_ack_port_held`` passes (run bench-14) and fails in all four
       rounds on the RTL of commit 8acf695 (run bench-14m)
   * - D8
     - 32 agents keep four reads each outstanding over 8,192 lines, so the
       tracker holds 32 entries most of the time with several grants ready.
       The grant register took the lowest-numbered ready entry, and entries
       28 to 31 were passed over for thousands of cycles. Their reads got no
       response, and a domain reset had no done report 12,240 cycles after
       its accept, since the walker keeps off the sets of open entries.
     - high
     - The grant, poison and scrub registers of the tracker load by a
       priority that rotates past the entry loaded last, so a waiting entry
       is passed over at most 31 times. The other choices between waiting
       requesters (bank results, response ports, poison sources) were
       already round robin, and those between the ports alternate.
     - ``d8_grant_rotation``
     - pass: ``d8_grant_rotation`` passes with the longest response 98
       cycles after its read's accept and a walk of 675 cycles (run
       bench-14), and fails on the RTL of commit 8acf695 with reads not
       answered after 1,000 cycles and no done report (run bench-14m)

Redundant logic
---------------

Logic that no port of the slice can show, found by the sign-off's mutants
and proved equal to the RTL without it. It stays in the RTL, which is
frozen. Each proof runs on a unit of the slice that holds the logic, with
every input free (the record of run proof-1).

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Logic
     - Proof
     - Run
   * - The reset value of ``pbuf_room2``, the flag of room for two poison
       records in a bank's poison buffer. The flag is written again in the
       first cycle after reset, and it is read only when the update stage
       retires a lookup with two records, and that stage is empty in that
       cycle. The banks differ only in ``BANK``, so the value is redundant
       in each of them. The sign-off's mutant 95 of this line is another
       change, which holds the flag at its reset value outside reset and
       stops the bank at a set whose two ways hold lost lines. It was taken
       for this one until run mut-10, and ``c1_stalled_poison`` catches it
       in every bank since commit 4a1c0fa.
     - ``bank_pipe`` with ``BANK`` = 6 and the reset value inverted, as in
       the sign-off's mutant, is equal to the RTL at the ports of the bank.
     - proof-1
   * - The fall of the ring crossing's ``core_inject_req`` at the bank's
       done. The request may stay high until the ring side lowers it,
       because the reset controller's ``inject_served`` stays set as long
       and holds every bank's arm low, so no bank injects twice.
     - The slice cut to the banks, ring crossing, ring node and reset
       controller, for two mutants. One keeps the request high at the done,
       and the other sets it in every cycle that the ring's request is up.
       The registers are paired by name and proved by induction over four
       cycles, and the reset controller's eight arm bits without bound.
     - proof-1

Interface
=========

The slice ``prs_slice`` has two clocks, a core clock ``clk`` (900 MHz) and a
register-ring clock ``ring_clk`` (100 MHz) that is asynchronous to it. Every
port but the ring ports and ``ring_rst_n`` belongs to ``clk``. Every port is
registered inside the block, and no ``ready`` depends combinationally on a
``valid``. A transfer takes place at a rising edge of the port's clock at which
both ``valid`` and ``ready`` are high. A source holds ``valid`` and its data
until the transfer.

Ports
-----

========================== ===== ===== ==========================================
port                       dir   width function
========================== ===== ===== ==========================================
``clk``                    in    1     core clock
``rst_n``                  in    1     core reset, active low, asynchronous at the pin
``ring_clk``               in    1     register-ring clock
``ring_rst_n``             in    1     ring reset, active low, asynchronous at the pin
``req0_valid``             in    1     request port 0 flit valid
``req0_ready``             out   1     request port 0 ready
``req0_flit``              in    80    request flit
``req1_valid``             in    1     request port 1 flit valid
``req1_ready``             out   1     request port 1 ready
``req1_flit``              in    80    request flit
``rsp0_valid``             out   1     response port 0 flit valid
``rsp0_ready``             in    1     response port 0 ready
``rsp0_flit``              out   72    response flit
``rsp1_valid``             out   1     response port 1 flit valid
``rsp1_ready``             in    1     response port 1 ready
``rsp1_flit``              out   72    response flit
``psn_valid``              out   1     poison write valid
``psn_ready``              in    1     poison write ready
``psn_data``               out   64    poison record
``rstc_req_valid``         in    1     domain reset request valid
``rstc_req_ready``         out   1     domain reset request ready
``rstc_req_domain``        in    3     domain to reset
``rstc_done_valid``        out   1     domain reset done valid
``rstc_done_ready``        in    1     domain reset done ready
``rstc_done_domain``       out   3     domain whose reset is done
``ring_in_valid``          in    1     ring packet from the previous node
``ring_in_data``           in    46    ring packet
``ring_out_valid``         out   1     ring packet to the next node
``ring_out_data``          out   46    ring packet
``scan_en``                in    1     scan shift enable
``scan_in``                in    9     scan chain inputs (0 to 7 on ``clk``, 8 on ``ring_clk``)
``scan_out``               out   9     scan chain outputs
========================== ===== ===== ==========================================

In the RTL ``scan_in`` is unused and ``scan_out`` is driven low. The chains are
stitched after placement. ``scan_en`` reaches the test enable of every clock
gate. In functional operation ``scan_en`` is low.

Addresses
---------

A request carries a 37-bit slice-local line address. Bits [2:0] select the
bank, bits [10:3] the set in that bank, and bits [36:11] are the tag.

Request flit
------------

======= ======== ===========================================
bits    field    meaning
======= ======== ===========================================
79:76   opcode   request opcode
75:71   agent    requesting agent (0 to 31)
70:61   tag      transaction tag, returned in the grant or retry
60:24   address  line address
23:0    route    return route, returned unchanged in the grant or retry
======= ======== ===========================================

====== ============== ==================================================
opcode name           meaning
====== ============== ==================================================
1      read shared    read the line for a shared copy
2      read unique    read the line for a writable copy
3      evict          the agent drops its copy (dirty data is already written back)
4      ack            snoop acknowledge, no data written back
5      ack dirty      snoop acknowledge, modified data written back
others reserved       accepted, dropped and counted
====== ============== ==================================================

Response flit
-------------

The first three bits give the opcode. A snoop uses the rest as an agent vector
and the line address. A grant or retry uses it as follows.

======= =============== ============================================
bits    snoop           grant, retry
======= =============== ============================================
71:69   opcode          opcode
68:64   agent vector    agent of the request
63:54   agent vector    transaction tag of the request
53:37   agent vector    return route [23:7]
36:30   address [36:30] return route [6:0]
29      address [29]    poisoned
28:25   address [28:25] request opcode
24:0    address [24:0]  line address [24:0]
======= =============== ============================================

A snoop carries the agent vector in bits [68:37] (bit 37 is agent 0) and the
line address in bits [36:0].

====== ================ ====================================================
opcode name             meaning
====== ================ ====================================================
1      snoop invalidate every agent in the vector drops its copy and acknowledges
2      snoop downgrade  the owner keeps a shared copy, writes back modified data and acknowledges
3      grant shared     the requester may hold a shared copy
4      grant exclusive  the requester holds the only copy, clean
5      grant modified   the requester holds the only copy and may write it
6      retry            the request was not executed and must be sent again
====== ================ ====================================================

Opcodes 0 and 7 are never sent.

Poison record
-------------

======= ====================================================================
bits    field
======= ====================================================================
63:61   domain under reset
60:56   agent that held the line modified
55:52   source: 0 to 7 is the bank walker or lookup of that bank, 8 is the tracker
51:37   sequence number, counted from 0 in each domain reset
36:0    line address
======= ====================================================================

A poison record is written for every line whose modified data was lost with a
reset domain. Records of one domain reset leave in sequence order, with no gap.
The poison queue holds 512 records.

Each bank also numbers the records it produces, in order and modulo 4096. This
record number is internal to the bank and is not the sequence number above.
The poison queue tells each bank, by the record's source field, when the port
accepts one of its records, and the bank counts these. Record n of a bank has
left when the bank's accepted count has passed n, compared modulo 4096. At most
516 records of one bank are outstanding at a time.

Directory entry
---------------

Each bank set is one 128-bit SRAM word of two 64-bit ways, way 0 in bits
[63:0] and way 1 in bits [127:64].

======= ================================================================
bits    field
======= ================================================================
63:38   tag
37:36   state: 0 invalid, 1 shared, 2 exclusive, 3 modified
35:33   owning domain (exclusive and modified)
32:1    sharer vector, bit 1 is agent 0 (the owner alone for exclusive and modified)
0       parity: the 64 bits have even parity
======= ================================================================

A way whose parity is wrong is counted, its bank, set and way are kept in the
status registers, and the way is used as read. An invalid way has all 64 bits
zero.

A poison-pending way (see "Domain reset") is encoded as follows:

======= ================================================================
bits    value
======= ================================================================
37:36   3 (modified)
35:33   the dead domain
14:3    the bank's record number of its poison record
2:1     11, the sharer bits of agents 0 and 1, which no modified owner has
======= ================================================================

The other sharer bits are zero, and the tag and parity are kept as for any
way. A way is tested for this encoding as it is read, before the dead mask is
applied, since the mask can clear bits 2:1.

Transactions
------------

The slice is a blocking directory. One transaction can be open for each bank
and set. A read allocates a tracker entry, which stays open until a response
port has accepted the read's grant. A flit accepted at the clock edge at which
a response port accepts the read's grant or retry still finds the entry in use
and its set open, and a flit accepted at a later edge does not. A read is
answered with a retry, and is not executed, when

* its set has an open transaction,
* every tracker entry is in use, or exactly one entry is free and a read of
  the other port takes part in the tracker contest in the same cycle while
  that port holds the tracker priority (a read that loses the same-set rule
  takes no part),
* the other port presents a read to the same bank and set in the same cycle
  while it holds the same-set priority of that bank, or
* its lookup finds its line poison-pending or waiting for the poison gate, or
  misses in a set whose two ways are both pending or waiting (see "Domain
  reset").

An evict is never retried. It is executed in its bank's order also when its
set has an open transaction, with the outcome given below, and it never gets
a response. Acknowledges need no entry and are never retried. The priorities
between the ports are described in "Port priority".

============================= =================================================================
request and directory state   outcome
============================= =================================================================
read shared, invalid (miss)   grant exclusive at once, the way becomes exclusive for the requester
read shared, shared           the requester joins the sharers, grant shared at once
read shared, exclusive or     snoop downgrade to the owner, the way becomes shared by owner and
modified by another agent     requester, grant shared after the owner's acknowledge
read unique, invalid (miss)   grant modified at once, the way becomes modified by the requester
read unique, shared           snoop invalidate to every other sharer, the way becomes modified by
                              the requester, grant modified after all acknowledges (at once if
                              the requester was the only sharer)
read unique, exclusive or     snoop invalidate to the owner, the way becomes modified by the
modified by another agent     requester, grant modified after the acknowledge
read of a line the requester  grant of the state the directory holds for it (shared, exclusive or
already holds                 modified), at once and with no change, except read unique on a
                              shared or exclusive line, above
evict by a sharer or owner    the agent leaves the sharer vector, and a way with no sharer left
                              becomes invalid, with no response
evict by any other agent      no change and no response
ack, ack dirty                clears the agent in the waiting entry, with no response
============================= =================================================================

A miss fills an invalid way, way 0 first. A poison-pending way whose record
has left counts as invalid here. With both ways valid, a miss takes way 0 as
the victim, unless way 0 is modified and way 1 is not, in which case way 1 is.
A way that is poison-pending or waits for the poison gate is never the
victim, so a miss into a set with one such way takes the other way, and a
miss into a set with two is retried. The victim's sharers get one snoop
invalidate for the victim line, and the read's grant waits for their
acknowledges too. One lookup sends at most one snoop.

An acknowledge is matched to the open entry of its bank and set, and to the
line that the entry snooped (the requested line or the victim). An
acknowledge that matches no entry, names another line, or comes from an agent
that the entry is not waiting for, is dropped and counted as unmatched. The
grant is sent when every snooped agent has acknowledged. Entries whose grants
are ready take the grant register in turn, by a priority that rotates past
the last entry chosen, so no ready grant waits for more than 31 others. With
both response ports ready in every cycle and every snoop acknowledged within
16 cycles, each read gets its response within 1,000 cycles of its accept.

A lookup, like the walker, writes nothing back when the set is unchanged. A
flit that the fence drops does not take part in the same-set rule between the
ports.

Requests of both ports that reach one bank in the same cycle are queued in the
order that the bank's queue priority gives. Requests to one bank are looked up
in their order in the bank's queue. Requests to different banks, and responses
of different banks, have no order between them. A response can leave on either
response port. Integration must deliver the messages to one agent in the order
in which the two ports accepted them.

The protocol assumes the following of the agents and the fabric, which the
protocol models check it against:

* one agent's requests reach the slice in the order it sent them, through one
  request port;
* an agent takes snoops and grants on the response ports without waiting for
  any progress of its requests, and answers a snoop for a line it no longer
  holds with an ack;
* an agent can buffer an acknowledge for every snoop it can have outstanding,
  which is 32, one for each tracker entry, because one lookup sends at most one
  snoop to an agent and every snoop belongs to an open entry;
* an agent never sends a read shared or read unique of a line that it holds
  modified. It reads the line again only after it has written the data back
  and sent its evict;
* an exclusive copy is clean and read-only. An agent writes a line only while
  it holds it modified, and an agent that holds a line exclusive sends read
  unique before it writes it, and is then granted modified at once;
* the agents of a domain stop sending reads and evicts before the reset
  controller names the domain, and the controller names it once the fabric
  has delivered all of them. The agents answer every snoop until the reset is
  accepted, also while the reset of their domain waits for that of another
  domain, and send nothing from the accept on. The controller takes the done
  report only after the fabric has delivered every acknowledge that they sent,
  and the fabric delivers each of them by the 32nd edge after the accept at
  which the ``ready`` of its request port is high (see "Domain reset").

A conflict-free lookup is answered within eight cycles: a flit accepted at
clock edge 0 has its response accepted at edge 7 at the earliest, when the
response port is ready.

Port priority
-------------

The two request ports meet in three places: at a bank queue, in the same-set
rule and at the last free tracker entry. In each place a priority decides
between them, and it passes to the other port whenever both contend, so that
every port makes progress. After a core reset port 0 holds every priority.

Each ingress keeps up to sixteen decided reads and evicts in order behind
its port register and passes the oldest one on, to its bank queue or, when the read is
retried, to the ingress's retry buffer, which holds four flits. A retried read
waits only while four retries are waiting in that buffer. The port's
``ready`` is low in a cycle only when, at the edge that starts it, the hold
has 15 flits and a flit is accepted, or has 16, so that a flit waiting
for a full bank queue keeps its port ready while later flits fill the hold. A queue entry
counts as taken from the cycle in which a flit is passed to the queue. Each
bank has a queue priority. In a cycle in which the oldest flits of both
ingresses are for the same bank, the port without that bank's queue priority
counts the other port's flit as one taken entry, also when that flit goes to
the retry buffer. The flit of the priority port therefore takes the first free
entry, and the other port's flit the next one if there is one. Two flits that
enter in the same cycle are queued priority port first. The queue priority
passes to the other port after every cycle in which both oldest flits are for
the bank and exactly one entry is free, whether or not the priority port's
flit takes it. It does not move when more entries or none are free, or when
only one port has a flit for the bank. While the oldest flits of both ports
wait for the queue of one bank, they therefore enter it in turn, one flit of
each port.

A read meets the same-set rule in the cycle after its accept. Only two reads
collide, when both ports accept a read of the same bank and set at one clock
edge and the fence drops neither of them. An evict takes no part in the rule
and never moves the same-set priority. Each bank has a same-set priority of
its own. In a collision the read of the port that holds it goes on, the other
read is retried, and the priority passes to the other port. The same-set
priority is kept apart from the queue priority because the contests for a
queue cannot be seen at the ports, while every collision can, so a reference
model can follow the same-set priority from the accepted flits alone.

A read searches the tracker in the cycle after its accept, unless the fence
drops it. In that cycle it takes part in the tracker contest, unless it loses
a collision. A read that loses a collision is retried and never takes an
entry. When reads of both ports take part in one cycle and exactly one entry
is free, the entry is left to the port with the tracker priority, one bit for
the whole tracker, and the other port's read is retried. That retry is decided
on the priority port's search alone, so it stands when the priority port's
read is itself retried because its set has an open transaction, and the entry
then stays free. The tracker priority passes to the other port after every
such cycle. When only one read takes part, it can take the last entry, and the
tracker priority does not move. Two reads of one bank and set at one edge
therefore never contend for the tracker, and the read that wins the collision
can take the last free entry whichever port holds the tracker priority.

The wait at a request port is bounded under a one-bank load. Let both request
ports present a flit in every cycle, every read and evict be for one bank, no
other bank hold a request or a lookup outcome, both response ports be ready in
every cycle, the core be ready (STATUS[5], set once the initialization and the
mask copy have both ended) and no domain reset be in progress. For a flit,
edge 0 is the first rising edge of ``clk`` at which its ``valid`` is high,
edge n is the nth rising edge after it, and cycle n is the clock cycle that
ends at edge n. Every flit is then transferred at edge 40 at the latest, so a
flit waits at most 40 cycles, and a transfer at edge 0 is a wait of 0. The
bound holds however the agents acknowledge, because a read that finds the
tracker full is retried and a retry needs only a response port. Its derivation
is given in *Specification*, section "Port priority".

Domain reset
------------

The reset controller names one domain at a time on ``rstc_req_*``. While a
domain reset is in progress ``rstc_req_ready`` is low. The dead-agent mask
holds every agent that belongs to the named domain (see "Ring registers" for
how a mask gives an agent its domain), taken from the core's copy of the
masks at the accept. From the accept on, in this order:

1. Fence. Every flit from an agent in the dead mask other than an
   acknowledge is accepted and dropped, and counted, a flit with a reserved
   opcode included. A dead agent's acknowledge goes on to the tracker (step
   3). A read or evict of the
   domain accepted earlier that is still in an ingress, queued or in a bank
   pipeline is executed as a scrub of its set, with no response and no sharer
   added, and a read's tracker entry is freed. Such an evict makes the way
   that its agent holds invalid with no poison record, also when the agent
   holds it modified, since the agent has written the data back.
2. Mask. Every lookup clears the dead agents from the sharer vector it reads
   before it decides anything. A live request never snoops a dead agent. A
   way left with no sharer becomes invalid, except a modified way whose owner
   is dead. Such a way produces its poison record only once the poison gate
   is open. The gate opens when every request of a dead agent accepted before
   the mask has been looked up, and the tracker has ended its scan of the
   entries for dead requesters and holds no entry whose requester is dead. It
   then stays open until the done report. While the gate is closed, a lookup
   leaves the way exactly as it is, with no record and not pending, and the
   way waits for the gate: a read of its line is retried and the way is never
   a victim. Once the gate is open, the next lookup of the set or the
   walker's read of it gives the way its record and makes it poison-pending,
   so a line that a dead agent was granted modified and never evicted gets
   exactly one record. A pending way keeps state modified with no real sharer
   until the poison port has accepted its record, and counts as invalid from
   then on. While it is pending, a read of its line is retried, an evict of it
   changes nothing and has no response, and the way is never chosen as a
   victim. A walker, or a lookup that changes the set, writes a pending way
   whose record has left back as invalid.
3. Tracker. Dead agents are cleared in every acknowledge vector. An entry that
   waits for a modified owner's acknowledge, whose owner is dead, queues a
   poison record, and its grant has the poisoned bit set, unless the slice
   accepted an evict of that line from the owner before the mask. Such an
   evict crossed the snoop, and the owner had written its data back, so the
   grant then leaves with no record and is not poisoned. The same holds when
   the slice accepts the owner's ack or ack dirty for the snooped line by the
   32nd edge after the accept at which its request port is ready, also from
   the accept on, since the owner sent it before the accept and memory holds
   its data. Such an
   acknowledge is matched as in "Transactions" although the mask has cleared
   the owner from the vector. An acknowledge of a dead agent that matches no
   entry in this way, or that comes after the record was queued, is dropped
   and counted as unmatched. Until the owner's acknowledge is matched, the
   entry sends no grant before every request of the domain accepted before
   the mask has been looked up and both request ports have been ready at 32
   edges after the accept, with one edge more, which decides between the
   cases. With both
   ports ready throughout, that is edge 33 after the accept. A port that the
   slice holds not ready, for example while its retries wait for a response
   port, keeps the decision open for as long. When the dead
   modified owner held the victim line, the record is queued and the grant is
   not poisoned, since the requested line's data is not affected. In both
   cases the entry keeps its set open and sends its grant only after the
   poison port has accepted that record. A line can get two records in one
   domain reset, one for each dead agent that held it modified, never two for
   the same agent. A snoop that was sent to an agent before the mask can still
   be waiting at a response port. The tracker no longer waits for a dead
   agent, so when such a snoop names only dead agents, the grant of its read
   can leave before it or in the same cycle.
4. Dead requesters. A dead agent's data is poisoned only for lines it was
   granted. An entry whose requester is dead, and whose grant no response port
   has accepted, is not freed when no acknowledge is awaited. Where the
   directory still records its requested line modified or exclusive by that
   requester, the line is made invalid with no poison record, by a scrub of
   that one line in its bank. The entry is freed when that scrub has retired.
   No lookup poisons the line of a held entry, since the poison gate stays
   closed while the entry is open. A grant that a response port accepts after
   the mask has taken effect counts as not accepted. A read by the line's
   modified owner is granted at once and changes nothing, so that line keeps
   its poison record even when the grant was not yet accepted. A scrub takes
   the next SRAM slot ahead of live requests.
5. Walk. A walker in each bank reads its 256 sets in SRAM cycles that live
   requests leave free, applies the same update as a lookup, and writes back
   only sets that change. The walkers start reading when the poison gate
   opens. A live request to the set being rewritten waits. The walker does not
   read a set while the tracker holds an open entry of that bank and set.
   A walker that has waited 32 cycles in which it wanted an SRAM read and did
   not get one takes the next issue slot ahead of a live request, which waits
   that one slot. The count restarts when the walker issues. Write-backs keep
   their priority.
6. Drain. When all eight walkers are done, the slice waits until no tracker
   entry or pipeline stage holds a transaction of the domain and every poison
   record has left on the poison port.
7. Done. ``rstc_done_valid`` rises with ``rstc_done_domain``, and is held until
   ``rstc_done_ready``. The fence and mask are lifted at that transfer, and
   ``rstc_req_ready`` rises in the next cycle. Retries and snoops for the
   domain's agents that were made before the mask can still leave after the
   done report while a response port stalls. They change neither the
   directory nor the tracker, although a retry still counts in RETRIES. After
   their reset the domain's agents discard a retry or grant that answers no
   request they have sent since.

The fence and the mask take effect together, at most three cycles after the
accept. A flit of the domain accepted before that is treated as accepted
earlier (it is scrubbed, not dropped).

The walker's priority bounds the walk under any traffic. With both request
ports carrying a flit to one bank in every cycle, agents acknowledging within
16 cycles and the poison port ready, the done report is presented within
12,240 cycles of the accept. When the domain
holds at most 512 modified lines, both request ports carry a flit in every
cycle, agents acknowledge snoops within 16 cycles and the poison port is
ready, the done report is presented within 1,600 cycles of the accept.

Clock-domain resets
-------------------

``rst_n`` and ``ring_rst_n`` each pass through a two-flop synchronizer. The
logic behind a port is in reset from the cycle in which its synchronized reset
is asserted, and its ``ready`` and ``valid`` outputs are low in every such
cycle. A flit accepted before that is lost with the rest of the in-flight
state.

A core reset alone clears every core register, abandons a domain reset in
progress (the reset controller must name it again), and starts an
initialization of 256 cycles that writes every set invalid. On leaving reset
the core asks the ring node for a copy of the committed masks. The request
ports and ``rstc_req_ready`` stay low until the initialization and that copy
have both ended.

A ring reset alone returns the ring registers to their defaults. The core keeps
its copy of the masks until software commits new ones. The ring forwarding
register has no reset, so a node in reset still forwards packets, and never
answers one.

Register ring
-------------

A ring packet moves one node a cycle. The node registers ``ring_in_*`` and
forwards the packet on ``ring_out_*`` one ``ring_clk`` cycle later.

======= ====================================================
bits    field
======= ====================================================
45      response: set by the node that answered
44:40   hop count
39      write
38:32   register address
31:0    data
======= ====================================================

A request packet (response bit low) with hop count zero is addressed to this
node. The node executes it, sets the response bit and, for a read, puts the
register's value into the data field. A request packet with any other hop count
leaves with its hop count decremented by one. A response packet passes
unchanged. A node in reset answers nothing: it decrements the hop count of
every request packet, so a request addressed to it leaves with hop count 31,
and no later node on a ring of at most 32 nodes answers it. The ring master
sees it come back unanswered and sends it again.

Ring registers
--------------

======= ================= ===== ==================================================================
address name              type  contents
======= ================= ===== ==================================================================
0x00    ID                RO    0x50525301
0x01    CONTROL           RW    [0] commit, [1] parity inject, [6:4] inject bank
0x02    STATUS            RO    snapshot of the core's state, below
0x03    FENCE_DROPS       RO    [15:0] flits dropped by the fence, [31:16] flits with a reserved opcode
                                that the fence did not drop
0x04    PARITY            RO    [15:0] parity errors, [16] an error was seen, [19:17] bank, [27:20] set, [28] way of the last
                                error. Of the errors of one cycle, the last is the one in the highest-numbered bank,
                                and in way 1 when both ways of that bank have one.
0x05    POISON            RO    [15:0] poison records sent, [31:16] acknowledges that matched nothing
0x06    RETRIES           RO    [15:0] retry responses sent
0x10+d  MASK_SHADOW[d]    RW    agent mask of domain d (0 to 7), written by software
0x18+d  MASK_COMMITTED[d] RO    agent mask of domain d as last committed
======= ================= ===== ==================================================================

STATUS holds [0] a domain reset is in progress, [3:1] its domain (zero when
none is), [4] all walkers of the reset in progress are done, [5] the core is ready (initialization and mask copy ended),
and [6] a commit is in progress. Other bits read as zero. Counters saturate at
their maximum and are cleared by a core reset.

Writing 1 to CONTROL[0] copies every MASK_SHADOW into MASK_COMMITTED and sends
the committed masks to the core, where they take effect in one cycle. A commit
written while the crossing is busy, with an earlier commit or with the core's
request for a copy, waits until the crossing is free and copies the shadows as
they are then. CONTROL[0] reads 1 until the core has taken the last copy.
Writing 1 to CONTROL[1] inverts the parity bit of the first way that the next
lookup or walker write changes in the bank that CONTROL[6:4] names, way 0 when
the write changes both (the initialization writes never take it). The inject
applies to the writes from three ``ring_clk`` cycles after the node's answer to
the CONTROL write, or four when the node answered at its first ``ring_clk``
edge after a ring reset. A write between the answer and then may take it or
not, and exactly one way takes it. CONTROL[1] reads 1 until that write has
happened. An inject written meanwhile is ignored and leaves the bank of the one
in progress, while CONTROL[6:4] reads back the value last written. Every lookup
or walker read of a way with bad parity counts once, and the way is not
rewritten only to mend its parity. A write to a read-only or unused address is
ignored, and a read of an unused address returns zero.

After a ring reset MASK_SHADOW[d] and MASK_COMMITTED[d] hold 0xF shifted left by
4d (domain d holds agents 4d to 4d+3), and CONTROL is zero. The status
registers are a snapshot that the core refreshes continuously, so a read can
lag the core by up to 16 ring cycles. After a ring reset alone MASK_COMMITTED
shows the defaults while the core still uses the masks it had, so software
must commit again.

Masks give each agent its domain. An agent in several masks belongs to the
lowest-numbered of them, and an agent in none belongs to domain 0. The
dead mask of a domain reset holds the agents that belong to that domain in
this sense. A
commit while a domain reset is in progress does not change that reset's dead
mask.

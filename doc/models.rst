Protocol models
===============

The coherence protocol and the domain-reset scrub of ``prs_slice`` are checked
in two Murphi models with the explicit-state model checker rumur. The message
model (``model/murphi/messages.m``) holds the agents, the directory set, the
tracker and the messages between them, and checks ownership, data and deadlock.
The pipeline model (``model/murphi/pipeline.m``) holds one bank cycle by cycle,
with the set interlock, the walker, the tracker handoff and the response path,
and checks that no read-modify-write of a set is lost. Both are kept at the
smallest size at which requests collide on one set.

Each model has a fault switch, the constant ``Fault``. Any value other than
``NoFault`` brings back one fault found in the design review or at the slice's
ports, or a rule as it stood before it was settled, and the model must then
fail.

Message model
-------------

Three agents share one directory set of two ways, and three line addresses map
to that set, so a miss with both ways valid evicts a victim. The tracker has two
entries. One agent, chosen by the model when the reset controller names its
domain, is in the domain that is reset. The reset controller can also name a
domain with no agent in the model.

Each agent keeps a state per line (invalid, shared, exclusive or modified) and
at most one outstanding read. Its requests, evicts and acknowledges travel on
its own ordered channel to the ingress. The ingress takes the head of a channel,
applies the fence, searches and allocates the tracker, retries or queues the
request. A read on a set with an open transaction is retried. An evict is never
retried, and is queued and executed on an open set as on a closed one. An agent
writes a line only in the modified state, so an exclusive copy stays clean.

The bank looks up the queue head with the outcomes of *Interface*, section
"Transactions", writes the set and hands the snoop vectors to the tracker.
Snoops and grants then wait at the response ports, which accept them in any
order, and an agent acts on a response in the order the ports accepted it.
Memory holds a data state per line (current, dirty, lost with the domain,
poisoned), so the model can tell whether a grant reads data that a cache still
holds modified, or data that a dead agent lost and whose poison write has not
yet landed. A line becomes poisoned when the poison port accepts its record.

A domain reset can start in any state in which no evict of the named agent is
still in its channel, since the agents stop sending reads and evicts before the
controller names their domain and the controller waits until the fabric has
delivered them. A read still in the channel is dropped by the fence, which
leaves the slice as if it had not been sent. The named agent loses its cache,
and its modified lines become lost. The fence, the dead mask at every lookup,
the tracker mask, the walk of the set, the drain and the done report follow the
order of *Interface*, section "Domain reset". Poison records wait in a queue
until the poison port takes them.

The requests of the domain have settled when no request of the dead agent waits
in the bank queue or the bank output stage. The poison gate is open when they
have settled and the tracker holds no open entry of the dead agent. Once open it
stays open, since the fence keeps the dead agent's later flits out of the queue.
While it is closed, a lookup leaves a modified way whose owner is dead exactly
as it is. Once it is open, the lookup makes such a way poison-pending. A dead
agent's evict that was queued before the reset takes the agent out of its way,
which becomes invalid with no record when no sharer is left, also when the way
is modified. The walker runs once the gate is open and the tracker has no open
entry.

The model keeps a pending way as a modified way with no sharer and writes it
invalid when the port accepts its record, which has the same effect as counting
it invalid from then on. A lookup retries a read of a line whose way is pending
or left by the closed gate, and a miss into a set whose two ways are both so,
and the victim choice passes over such a way. A tracker entry that queues a
record holds its grant until the port has accepted the record. An entry whose
requester is dead and whose grant no port has accepted is held when it awaits
no acknowledge, and its line is made invalid, with no record, where the way
still records it modified or exclusive by that requester.

To judge each poison record the model keeps, for each line, the agent last
granted it modified. The slice's view of that grant ends when the agent's
evict is looked up or its acknowledge clears it as the modified owner, and a
record must name the agent whose grant is still in force. Every record, the
tracker's included, must also be made over data that is lost. Current data at a
record means that the agent wrote the line back with an evict or an ack dirty
before the reset, so that memory holds good data. A grant with the poisoned bit
must read poisoned memory.

Every evict tells the tracker of its lookup, behind every lookup before it,
unless its agent holds the line exclusive or modified in the directory. This
holds for an evict that misses, one that finds a line its agent does not hold,
and one that finds its agent among the sharers of a shared line, and also for
the evict of a dead agent looked up after the mask. The notice clears the
modified owner of the open entry of the set that snooped that agent for that
line, since the evict crossed the snoop and the owner wrote its data back. A
downgrade leaves the modified owner in the way as a sharer beside the reader,
so an owner's evict that crossed a downgrade takes its agent out of a shared
way and tells the tracker as well. An agent that holds the line exclusive or
modified has no entry waiting for it as the line's modified owner, so its
evict sends no notice.

From the accept on, the fence drops every flit of the dead agent except an
acknowledge, which goes on to the tracker. The mask has cleared the agent from
every vector, so the tracker matches its acknowledge by the modified owner of
the entry that snooped the line, of the requested line or of the victim, and
drops any other as unmatched. A match tells that memory holds the good data,
and clears the owner as a live agent's acknowledge does. The agents send
nothing from the accept on, so every acknowledge of the dead agent still in its
channel was sent before the accept. The model has no time, and stands for the
window of decision 14 by holding the decision until the dead agent's channel
holds no acknowledge.

When the mask removes an entry's modified owner, of the requested line or of
the victim, the tracker judges the owner's data lost only once the requests of
the domain have settled and the dead agent's acknowledges have been delivered,
and the entry sends no grant until then. If the owner is still recorded at that
point, the tracker queues its record and holds the grant for it, and the grant
of a requested line is poisoned. Otherwise the grant leaves with no record and
not poisoned.

=========================== ======================================================
item                        size
=========================== ======================================================
agents                      3, one of them in the reset domain
directory                   one set of two ways, three line addresses
tracker                     2 entries
bank queue                  1 request
request channel             5 flits per agent, ordered
response ports              2 snoops and one grant per agent waiting, any order
poison queue                one record per line
acknowledge buffer          2 per agent, one for each tracker entry
=========================== ======================================================

Properties
~~~~~~~~~~

=================================================== =====================================
property                                            checked as
=================================================== =====================================
single writer                                       invariant: an agent in exclusive or
                                                    modified excludes every other copy
no grant before the modified copy is written back   assertion at every grant: memory is
(or poisoned)                                       current or poisoned
no poisoned grant of good data                      assertion at every grant: a grant
                                                    with the poisoned bit reads
                                                    poisoned memory
at most one open transaction per set                invariant
every copy is listed in the directory               invariant: a copy is in its way or
                                                    is being invalidated by an open entry
a message a state does not expect is an error       assertions on every response and
                                                    acknowledge
no live grant of a line whose poison record is      assertion at every grant
unsent
every poison record names a line its agent was      assertion at every record: the
granted                                             agent's modified grant of the line
                                                    is still in force
no poison record for data its agent wrote back      assertion at every record, the
                                                    tracker's included: memory holds
                                                    the line lost
no invalidation without poison loses dirty data     invariant: dirty memory data has a
                                                    modified copy, and lost data has a
                                                    record queued or a dead modified
                                                    owner in a way or an entry
an acknowledge buffer never overflows               assertion at every snoop: the agent
                                                    has fewer acknowledges queued than
                                                    there are tracker entries
done never early                                    assertions at the done report: no
                                                    sharer or awaited acknowledge of the
                                                    domain, no lost line without a record
every entry freed, done never lost, no deadlock     stuttering deadlock detection, below
=================================================== =====================================

Agents start no request after the reset request, and a read retried after it is
dropped, so every run that follows must drain. The only state in which a run may
end is the quiet one after the done report, with every channel empty and every
entry free. Any other state with no transition that changes it is reported as a
deadlock. A reset that names a domain with no agent gives the same drain for
every state without removing an agent.

Sixteen cover properties and eight cover statements make sure that the run
reaches the collision cases: a victim invalidation outstanding, a downgrade
waiting at a port, an upgrade of a shared copy, a snoop crossing an evict, a
grant waiting while another read is presented, modified data lost with the
domain, a poisoned grant, a read of the domain queued at the reset, an
acknowledge of the domain in flight, a lookup held across the arrival of the
mask, a poison-pending way, an entry that waits for the requests of the domain
before it judges a dead owner, an entry that waits for the dead agent's
acknowledges before it judges it, a grant held for its poison record, a line
recorded modified for a dead requester that was never granted, a read of a line
queued behind its own evict while the set is open, an evict executed on an open
set, an evict of the domain looked up after the mask on a line it holds
modified, a lookup that leaves a dead owner's modified way while the gate is
closed, a grant after a dead owner's evict crossed its snoop, with no record and
not poisoned, an owner's evict that crossed a downgrade and clears the entry's
modified owner, a dead victim owner's evict that crossed its snoop, and a dead
owner's ack dirty taken after the mask, of the requested line and of the
victim. A cover that is never reached fails the run.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without these cuts the model had not finished after fifteen minutes and more
than 50 million states, so it was cut to the following:

* At most two agents have a read outstanding at a time. The third still holds
  lines, evicts and acknowledges.
* An agent sends one request at a time, except that a read may follow its own
  evict of the same line.
* Agents send no new request after the reset request, and the reset happens once
  in a run.
* The bank queue holds one request, and the bank output stage holds a lookup
  only across the arrival of the mask, the one event that can tell a held stage
  from a later port. A queued evict can therefore wait behind the walker but not
  behind another request of its set, an order that only the pipeline model
  holds.
* A retry reaches the agent at once, and an agent acts on a response when the
  port accepts it.
* Reads of other sets take tracker entries only in the run with the tracker-wait
  fault. With one set a full tracker always comes with an open entry in that set,
  so without the fault the read is retried for that reason anyway.

The model has no data values, parity, reserved opcodes, same-cycle collision of
the two request ports, core or ring reset, or poison sequence numbers. Nor
does it have the encoding of a pending way or the bank's record numbers, so the
test for a pending way before the mask, and the comparison of record numbers,
are left to the testbench. The scrub of a dead requester's line is made in the
step that frees its entry. It checks that the drain and done are always
reachable, not that a retried read is eventually granted.

An agent takes every snoop and has room for its acknowledge, so the deadlock of
*Design review*, R5, is out of reach. With one set at most one transaction is
open, so an agent has at most one acknowledge queued, and a buffer of one would
never fill. The assertion on the buffer shows that the size the interface
gives is never exceeded, and no fault switch brings back the small buffer. A
walker that starves (R4) needs unbounded traffic to one bank and is not
modeled either.

The run has 2.3 million states and ends in about 60 s on two threads, within
the 300 s limit, so the sizes above are kept.

Pipeline model
--------------

The pipeline model holds one bank with two sets, three agents (agent 2 is in the
reset domain), a tracker of two entries and the stages of the lookup pipeline.
Each rule is one clock edge.

===== ================================== =========================================
edge  register                           work in the cycle before
===== ================================== =========================================
0     ingress register                   accept
1     ingress stage                      fence, tracker search and allocate
2     bank queue (2 requests)            transport
3     SRAM address                       arbitration: write-back, live, the
                                         tracker's scrub, walker, and the set
                                         interlock
4     read register                      SRAM read
5     update register                    update function with the dead mask
6     SRAM write, bank output register   write-back, response to the port or held
===== ================================== =========================================

The SRAM takes one read or one write at an edge, and the write-back wins. A read
of a set waits while that set sits in the read or the update register, and this
holds for the walker too. There is no bypass. The only stalls are the set
interlock, a full bank poison buffer (one record) and a busy response path, when
the bank output register already holds a response. The tracker receives a snoop
vector when the port accepts the snoop, and a grant at once frees its entry when
the port accepts it. A read of a set with an open transaction is dropped at the
ingress, which stands for its retry. An evict is never dropped there, and is
executed on an open set as on a closed one. An agent reads a line that it holds
modified only after its evict (decision 11).

Once the poison gate is open, a modified set whose owner is dead becomes
poison-pending until the poison port has taken its record, from the bank's
buffer or from the tracker. While the gate is closed, the update leaves such a
set unchanged, with no record. A read of a pending set, or of a set left so,
frees its entry with no response, which stands for its retry, and an evict of it
changes nothing. An evict of agent 2 accepted before the mask takes agent 2 out
of its set with no record, also when the set is modified. The update stage
decides once whether the gate is open and whether the record of a pending set
has left, and a stalled update keeps those decisions.

An evict tells the tracker when it leaves the update register, unless the set as
read is exclusive or modified with its agent as a sharer, and clears the
modified owner of the entry of that set that snooped that agent. An owner's
evict that crossed a downgrade finds the set shared and tells the tracker. The
tracker takes a snoop's vector only from the port, so an evict with a notice
stays in the update register while the bank output register holds a snoop. An
entry whose modified owner is agent 2 queues its record, and is poisoned, only
once the requests of the domain have settled and the acknowledge window has
closed, and sends no grant until then. A tracker entry that queued a record
holds its grant until the record has left. A grant that the port takes for the
dead agent after the mask does not count as granted. Its entry is held, and the
tracker sends a scrub of its set into the arbitration, after live requests and
before the walker. The scrub makes the set invalid with no record where it is
still recorded modified or exclusive by that requester, and the entry is freed
when the scrub is written back. The walker waits before a set with an open
entry.

The reset controller can be accepted at any edge. The dead mask takes effect at
the next edge in the ingress, the bank and the tracker together. Agent 2 answers
a snoop that the port accepted before the edge of the accept, and its
acknowledge can arrive until the second edge after the accept, which ends the
first cycle of the mask. This window is shorter than that of decision 14, and
still lets an acknowledge meet the mask. The model's request port is never
held not ready, so its window counts every cycle, where the RTL counts only
the edges at which each port is ready. From the mask on, the tracker matches
agent 2's acknowledge by the entry's modified owner and takes it ahead of the
mask in the same cycle, so the acknowledge clears the modified owner and no
record follows. The requests of the domain have settled at the first edge from
then on at which no read or evict of agent 2 is in the ingress register, the
ingress stage, the bank queue or the SRAM address, read or update register, and
no snoop for a read of agent 2 waits in the bank output register. The poison
gate opens at a later edge at which, in addition, no tracker entry of agent 2 is
open. Both stay set until done. The walker starts when the gate opens. It reads
set 0 and then set 1 in SRAM cycles that live requests leave free. Done follows
when the walker is done and no stage, entry or held response belongs to the
domain, and the poison records have left.

A run starts from any contents of the two sets and presents at most two
requests (read shared, read unique or evict from any agent to any set). A cycle
brings at most one of a request, an acknowledge, the reset request and a poison
transfer, and the response port may take one response in any cycle.

Properties
~~~~~~~~~~

====================================================== ===================================
property                                               checked as
====================================================== ===================================
no read of a set between its read and write-back       invariant: the sets in the address,
                                                       read and update registers differ
no lost sharer                                         invariant: every sharer of a
                                                       reference directory, updated in
                                                       commit order, is in the SRAM
at most one open transaction per set                   invariant
walker visits every set                                assertion when the walker finishes
no grant before the modified owner's acknowledge       assertion at every grant
no live grant of a line whose poison record is unsent  assertion at every grant
every poison record names a line its agent was         assertion at every record: the dead
granted                                                agent was granted the set modified
                                                       before the mask
no poison record for data its agent wrote back         assertion at every record: agent 2
                                                       has not acknowledged as the set's
                                                       modified owner since its grant
done never early                                       assertions at the done report
deadlock freedom                                       stuttering deadlock detection
====================================================== ===================================

Fourteen cover properties and six cover statements make sure that the run
reaches the walker and a live request held by the interlock, an update held by
the response path and by a full poison buffer, a snoop to the domain held across
the mask, a scrub, poison from the walker and from the tracker, an entry that
waits for the requests of the domain before it judges agent 2, one that waits
for the acknowledge window, an acknowledge of agent 2 as the modified owner in
the first cycle of the mask, both sets open at once, a read of a pending set, a
grant held for its poison record, the scrub of a dead requester's line, an evict
executed on an open set, an evict of the domain looked up after the mask on a
set it holds modified, an update that leaves a set modified by the dead agent
unchanged while the gate is closed, an evict of agent 2 after the mask that
clears it as an entry's modified owner, and an owner's evict that crossed a
downgrade and clears it the same way.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set holds one line in one way, so victims are left to the message model.
A run has at most two requests, and one event besides the port in each cycle.
The second request port, the tracker's search port for acknowledges and the
retry responses are not modeled, and the bank queue holds two requests. A
pending set is kept as a modified set with no sharer, without the encoding or
the record numbers, and the tracker holds at most one record for each set. Two
requests cannot keep the SRAM busy long enough to starve the walker, so the
walker's priority after 32 lost cycles is not modeled. A record is judged by the
dead agent's grant and by its acknowledges as the modified owner, and whether an
evict wrote the data back is judged in the message model.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``-O2
-mcx16`` and runs it on two threads under ``build/model/``. The target fails
when rumur is missing, when a property fails, a cover is not reached or a
deadlock is found, and when a run has no verdict within 300 s, the limit for one
model. ``make model-faults`` sets each fault switch in a copy of the model, runs
it on one thread so that the search order and the first failure stay the same,
and fails unless the run reports the failure listed for that fault. Neither
target runs in CI. The figures below are those that ``make -k model`` and
``make -k model-faults`` printed for the models described above. Both models
pass, and every fault run fails as listed. The times depend on the load of the
machine.

========== ============ ============== ======== ===============================
model      states       rules fired    time (s) verdict
========== ============ ============== ======== ===============================
messages   2,310,484    7,973,560      59       no error
pipeline   3,969,699    9,124,754      81       no error
========== ============ ============== ======== ===============================

======== ====================== ====== ==================================================== ========= ========
model    fault                  review failure reported                                     states    time (s)
======== ====================== ====== ==================================================== ========= ========
messages VictimRace             O1, L1 one open transaction per set                         198       0
messages EarlyClose             O2     poison record for a line its agent was never granted 351       0
messages TrackerWait            O4     deadlock                                             2,492     0
messages StaleVector            L2     deadlock                                             9,906     1
messages EvictRetried           (none) poison record for a line its agent wrote back        11,817    0
messages RequestsUnordered      (none) directory lists every copy                           16,185    1
messages SilentUpgrade          R6     no invalidation without poison loses dirty data      488       0
messages PoisonNotAwaited       R1     live grant of a line whose poison record is unsent   1,816     0
messages UngrantedPoisoned      R2     poison record for a line its agent was never granted 595       0
messages PoisonUngated          (none) poison record for a line its agent wrote back        2,659     0
messages NoticeIgnored          (none) poison record for a line its agent wrote back        6,982     0
messages SharedEvictSilent      (none) poison record for a line its agent was never granted 12,656    0
messages FenceDropsAck          (none) poison record for a line its agent wrote back        12,704    1
messages AckNotAwaited          (none) poison record for a line its agent wrote back        3,883     0
pipeline WalkerIgnoresInterlock O3     no read of a set between its read and write-back     517,408   6
pipeline TrackerMasksOnce       L2     deadlock                                             2,745,508 84
pipeline PoisonNotAwaited       R1     live grant of a line whose poison record is unsent   2,061,336 42
pipeline UngrantedPoisoned      R2     poison record for a line its agent was never granted 3,618,365 127
pipeline PoisonUngated          (none) poison record for a line its agent was never granted 3,370,321 119
pipeline FenceDropsAck          (none) poison record for a line its agent wrote back        3,300,669 112
======== ====================== ====== ==================================================== ========= ========

EvictRetried retries an evict on an open set, and its agent sends the evict
again unless it has sent a read of the line since, as before decision 1.
PoisonUngated lets lookups and the walker poison from the mask on, as before
decision 12. It fails in the message model on a line whose evict is still queued
and in the pipeline model on the held line of a dead requester (counterexamples
13 and 14). NoticeIgnored lets the tracker judge a dead modified owner at the
mask and ignore the notice of an evict, as before decision 13 (counterexample
15). SharedEvictSilent sends no notice for an evict that finds its agent among
the sharers of a shared line, against decision 13 (counterexample 16).
FenceDropsAck makes the fence drop a dead agent's acknowledge, and AckNotAwaited
lets the tracker judge a dead owner before the acknowledges that it sent before
the accept have arrived, both against decision 14 (counterexample 17). In the
pipeline model FenceDropsAck drops agent 2's acknowledge from the mask on and
judges agent 2 without the window. RequestsUnordered brings back the interface
as it stood before decision 2, and fails on a copy that the directory no longer
lists. SilentUpgrade, PoisonNotAwaited and UngrantedPoisoned bring back the
rules as they stood before decisions 10, 8 and 9. EarlyClose is caught first at
a domain reset. StaleVector and TrackerMasksOnce end in a deadlock instead of an
early done report, because the walker waits before a set with an open entry
(counterexamples 2, 4 and 9).

Decisions for the specification
-------------------------------

The models needed the following rules, which the interface did not give or gave
otherwise.

1. An evict is never retried. It is queued and executed on a set with an open
   transaction as on any other set, and gets no response. An evict says that
   memory holds the good data. A retried evict may never be sent again once its
   agent's domain is being reset, and the directory would then poison the good
   data (counterexample 6).
2. Integration must deliver the requests of one agent to the slice in the order
   the agent sent them, through one request port. Otherwise a read can overtake
   the agent's evict of the same line (counterexample 7).
3. The drain waits until no bank pipeline stage or output register holds a
   request of the domain or a snoop vector that names one of its agents. The
   poison decision for a dead modified owner is made only once the tracker has
   received the vector, so a done report before that handoff can come without
   the record (counterexample 5).
4. The tracker masks a vector when it receives it and in every cycle while the
   fence holds, not only when the mask arrives (counterexamples 4 and 9).
5. The grant of a read carries the poisoned bit only when the modified owner of
   the requested line is dead. A dead owner of the victim line produces a
   poison record and leaves the grant clean.
6. The agents of a domain send nothing new from the accept of its reset on, and
   the reset controller takes the done report only after the fabric has
   delivered every flit that those agents sent before. A flit that arrives
   after the fence is lifted would otherwise be executed for an agent in reset.
7. An agent accepts every snoop and grant without waiting for its own requests
   to be accepted, and has room for an acknowledge of every snoop it can have
   outstanding. A snoop for a line the agent no longer holds is answered with
   an acknowledge, and a downgrade never reaches an agent that holds the line
   shared.
8. A line counts as poisoned from the cycle the poison port accepts its
   record. Until then its way stays poison-pending, and a tracker entry that
   queued the record holds its grant, so no live agent reads the old data
   (counterexample 11).
9. A dead agent's data is poisoned only for lines it was granted. A line that a
   dead agent was being granted, whose grant no response port has accepted, is
   made invalid with no record, so the previous owner's written-back data stays
   good. The walker waits before a set with an open entry
   (counterexample 12).
10. An exclusive copy is clean and read-only. An agent writes a line only in
    the modified state (counterexample 10).
11. An agent sends no read of a line it holds modified, and reads such a line
    again only after its evict, which writes the data back. The line of a read
    held for a dead requester is scrubbed with no record, so a read of a line
    the requester held modified would drop its dirty data without poison. The
    pipeline model's requests obey this rule, and the interface does not state
    it yet.
12. A dead agent's data is poisoned only where it was lost. A dead agent's
    evict accepted before the mask makes the way it holds invalid with no
    record, also when the way is modified. From the mask on, a lookup or the
    walker makes a record for a modified way whose owner is dead only once the
    poison gate is open, which is when the requests of the domain have settled
    (decision 13) and no tracker entry of a dead requester is open.
    Until then a lookup leaves such a way as it is, a read of its line is
    retried, the way is never a victim, and the walker does not start. A line
    whose evict waits behind another lookup of its set, and the held line of a
    dead requester, would otherwise be poisoned (counterexamples 13 and 14).
13. The tracker judges a dead modified owner's data lost only once every
    request of the domain accepted before the mask has been looked up and has
    reached it, and the entry sends no grant until then. Every evict tells the
    tracker, in lookup order, unless its agent holds the line exclusive or
    modified in the directory. An evict from the owner that crossed the snoop
    clears the entry's modified owner, and the grant then leaves with no
    record and not poisoned. This includes an evict that finds its agent
    among the sharers of a shared line, where a downgrade left the old owner.
    A record made at the mask, or one made after such an evict, would come
    over data that the owner wrote back (counterexamples 15 and 16).
14. A dead agent's acknowledge passes the fence. An ack or ack dirty from the
    modified owner of the line that an entry snooped tells that memory holds
    the good data, so the entry queues no record and its grant is not
    poisoned, also when the owner is dead by then. The tracker judges a dead
    owner's data lost only once a window after the accept has closed, and
    integration must deliver within it every acknowledge that an agent sent
    before the accept. The window counts only the edges at which a request
    port is ready, 32 for each port, so that the slice cannot close it while
    it keeps such an acknowledge out itself. A fence that drops the
    acknowledge, or a decision made before it arrives, would queue a record
    over data that the owner wrote back with ack dirty (counterexample 17).

Counterexamples
---------------

The sequences use the default masks, so agents 1, 2 and 3 are in domain 0 and
agent 4 is in domain 1, the domain that is reset. Lines X, Y and Z are in bank 0,
set 16 (addresses ``0x880``, ``0x1080`` and ``0x1880``). Each sequence states
what the slice must do. The failure describes what the model found with the
fault switch set.

1. Victim of a line with an open read (VictimRace, O1 and L1). Agent 1 reads X
   unique and takes its grant modified. With both response ports not ready,
   agent 2 reads Y shared, and its grant exclusive waits at a port. Agent 3 then
   reads Z shared. The slice must retry Z until the grant of Y has been
   accepted. Failure: with one entry per line, Z opens a second transaction in
   the set. With that invariant set aside, Z misses, way 1 (exclusive Y) is the
   victim, the snoop invalidate for Y leaves before the grant of Y, and agent 2
   ends with Y exclusive and no directory entry.
2. Snoop ahead of a grant (EarlyClose, O2). With both response ports not ready,
   agent 1 reads X shared and its grant exclusive waits. Agent 2 reads X unique.
   The slice must retry agent 2 until agent 1's grant has been accepted, and
   then snoop agent 1. Failure: the entry closes when the grant is issued, the
   snoop invalidate to agent 1 is accepted first, agent 1 acknowledges with no
   copy, agent 2 is granted modified, and agent 1 then installs X exclusive.
   With decision 9 in place the run stops earlier, at a domain reset. Agent 4
   reads X unique and misses, and its grant waits at a port when domain 1 is
   named. The entry has already closed, so nothing holds it, and the walker
   poisons X as agent 4's line.
3. Acknowledges behind reads (TrackerWait, O4). Every tracker entry waits for an
   acknowledge of agent 1 or 2. Agent 1 presents a read on ``req0`` followed by
   its acknowledges, and agent 2 does the same on ``req1``. Both reads must be
   retried in the cycles that follow, the acknowledges accepted, and the entries
   freed. Failure: the ingress waits for a free entry and both ports stop for
   good.
4. Snoop vector held across the mask (StaleVector, L2). Agent 4 reads X shared
   and takes its grant exclusive. With both response ports not ready, agent 1
   reads X shared, and the downgrade for agent 4 waits in the bank output
   register. The reset controller names domain 1 while it waits. When the ports
   are ready, the downgrade leaves, agent 1 is granted X shared at once without
   the poisoned bit, and done follows. Failure: the tracker keeps agent 4 in the
   vector and agent 1 is not granted. The walker waits before set 16 while the
   entry is open, so the slice deadlocks.
5. Poison decided after the walk (drain, decision 3). Agent 4 reads X unique and
   takes its grant modified. With both response ports not ready, agent 1 reads X
   shared and the downgrade for agent 4 waits. Domain 1 is named and the walker
   passes set 16 (shared by 4 and 1, so no record). When the ports are ready,
   agent 1 is granted X shared with the poisoned bit, one poison record for X
   with agent 4 and source 8 leaves, and done follows it. Failure: done before
   the handoff, with no record for X. The walker now waits before set 16 while
   agent 1's entry is open, which also keeps done behind the handoff.
6. Evict retried (EvictRetried, decision 1). Agent 4 reads X unique and takes
   its grant modified. Agent 1's read shared of X is accepted and opens the
   set. Agent 4 then writes X back and sends an evict of X and a read shared of
   X. The evict must never be retried. It waits for room in the bank queue and
   is executed when it is looked up. Failure: the evict is accepted and retried
   while agent 1's read holds the set open, and agent 4 discards it, since it
   has sent a read of X since. Agent 1's lookup sends a downgrade to agent 4,
   and domain 1 is named before agent 4's read is accepted. The tracker queues
   a record for X with agent 4 over the data that agent 4 wrote back.
7. Read ahead of evict (RequestsUnordered, decision 2). Agent 1 holds X
   exclusive and sends an evict of X and then a read shared of X on one port. A
   read unique of X by agent 2 afterwards must send a snoop invalidate to
   agent 1. Failure: the read is looked up first and granted exclusive with no
   change, and the evict then invalidates the way, so agent 1 holds X with no
   entry, and a later read unique by agent 2 would be granted with no snoop.
8. Walker against a live lookup (WalkerIgnoresInterlock, O3). Agent 1's evict
   of X, a line that it does not hold, is accepted at edge 0, and the reset
   request for domain 1 at edge 1. The mask takes effect at edge 2, when the
   requests of the domain have settled, and the poison gate opens at edge 3,
   when the evict issues to the SRAM. The walker is ready for set 16 at edge 4
   and must not read the set until the evict has left the update register.
   Failure: the walker reads set 16 at edge 4 with the evict in the read
   register. A lookup that changes the set would be undone when the walker
   writes back its stale copy. A read cannot take the evict's place here,
   since the walker also waits before a set with an open entry.
9. Tracker masks once (TrackerMasksOnce, L2). Agent 4 reads Y shared and takes
   its grant exclusive. With both response ports not ready, agent 1's read
   unique of Y is accepted at edge 0, and the reset request for domain 1 at edge
   5, when the update register is loaded without the mask. The snoop invalidate
   for agent 4 waits in the bank output register, and the walker waits before
   Y's set while agent 1's entry is open. When the ports are ready, agent 1 must
   be granted Y modified right after the snoop, with no acknowledge, and done
   must follow. Failure: the vector reaches the tracker after its one clear, the
   entry waits for agent 4 for good, the walker never passes the set, and the
   slice deadlocks.
10. Silent upgrade (SilentUpgrade, decision 10). Agent 4 reads X shared and is
    granted exclusive. Before it writes X it must send read unique and be
    granted modified, so that a reset of domain 1 finds X modified and its
    walker queues a record. Failure: agent 4 writes X without a request and
    domain 1 is named. The way is exclusive, so no record can follow, and the
    data is lost at the reset.
11. Grant ahead of its poison record (PoisonNotAwaited, decision 8). Agent 4
    reads X unique and takes its grant modified. Agent 1 reads X shared, and its
    lookup sends a downgrade to agent 4. Domain 1 is named before agent 4
    acknowledges, so the tracker queues a record for X with agent 4 and source
    8. With the poison port not ready, agent 1 must be granted X shared with the
    poisoned bit only after the port has accepted the record. Failure: the grant
    leaves with the record still queued. The fault also writes a walked way
    invalid at once, as the interface had it before.
12. Line of a requester that was never granted (UngrantedPoisoned, decision 9).
    Agent 4 reads X unique and misses, and its grant modified waits at a
    response port that is not ready. Domain 1 is named. The entry must be held,
    X made invalid with no record, and the entry freed before the walker reads
    set 16. Failure: the port accepts the grant after the mask, the entry is
    freed with no scrub, and the walker then queues a record for X with agent
    4, which never got its grant. When agent 1 held X modified and agent 4's
    read unique waited for its acknowledge, the same record destroys the data
    agent 1 wrote back.
13. Evict behind the walker (PoisonUngated, decision 12). Agent 4 reads X
    unique and takes its grant modified. It writes X back and sends an evict of
    X, which is accepted and queued, and domain 1 is named. The walker must not
    start while the evict waits in the queue, and the evict must make X
    invalid with no record. Failure: the walker reads set 16 before the evict
    is looked up and queues a record for X with agent 4 over the data that
    agent 4 wrote back.
14. Held line of a dead requester (PoisonUngated, decision 12). Agent 4's read
    unique of X is accepted at edge 0 and misses, and its grant modified waits
    in the bank output register, since the response port is not ready. An
    evict of X by agent 1, which does not hold it, is accepted at edge 4 while
    agent 4's entry holds the set open, and is passed on to the bank queue.
    The reset request for domain 1 is accepted at edge 7, and the mask takes
    effect at edge 8 with the evict in the read register. The evict's lookup
    must leave X as it is while agent 4's entry is open. The port's later
    accept of the grant does not count, and the tracker's scrub makes X
    invalid with no record. Failure: the lookup poisons X at edge 9, and a
    record for X with agent 4, which was never granted X, leaves the bank at
    edge 10.
15. Evict behind the tracker's decision (NoticeIgnored, decision 13). Agent 4
    reads X unique and takes its grant modified. Agent 1 reads X shared, and
    its lookup sends a downgrade to agent 4, which waits at a response port.
    Agent 4 writes X back and sends an evict of X, which is accepted and
    queued, and domain 1 is named. The tracker must wait for the evict's
    lookup, and agent 1 must then be granted X shared with no record and not
    poisoned. Failure: the tracker queues a record for X with agent 4 at the
    mask, over the data that agent 4 wrote back. The evict is still queued at
    the mask, so this trace is not that of counterexample 16.
16. Evict that crossed a downgrade (SharedEvictSilent, decision 13). Agent 4
    reads X unique and takes its grant modified. Agent 1 reads X shared, and
    its lookup makes X shared by agents 4 and 1 and sends a downgrade to agent
    4, which waits at a response port. Agent 4 writes X back and sends an
    evict of X, which is looked up while the downgrade waits, and domain 1 is
    named before agent 4 acknowledges. The evict must take agent 4 out of X's
    way and tell the tracker, and agent 1 must be granted X shared with no
    record and not poisoned. Failure: the evict finds agent 4 among the
    sharers and sends no notice, so the tracker queues a record for X with
    agent 4 over the data that agent 4 wrote back. The evict's lookup has
    already ended agent 4's grant of X, so the model reports a record for a
    line its agent was never granted.
17. Acknowledge of a dead owner after the accept (FenceDropsAck and
    AckNotAwaited, decision 14). Agent 4 holds X modified. Agent 1's read
    shared of X is accepted at edge 0, and the downgrade for agent 4 is
    accepted by a response port at edge 6. Agent 4 writes X back and answers
    with ack dirty. The reset request for domain 1 is accepted at edge 7, the
    mask takes effect at edge 8, and the ack dirty reaches the tracker at edge
    9, in the first cycle of the mask. The tracker must take it as agent 4's
    answer, and agent 1 must be granted X shared with no record and not
    poisoned. Failure: the fence drops the ack dirty, and the tracker queues a
    record for X with agent 4 at edge 9 over the data that agent 4 wrote back.
    With AckNotAwaited the ack dirty passes the fence, but the record has
    already been queued at the mask.

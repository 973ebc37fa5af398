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

The slice is built in the ASAP7 PDK as one flat level of about 48,000
standard-cell instances and ten SRAM macros, and runs at 900 MHz at the slow
corner (SS, 0.63 V, 100 C). M8 and M9 have been removed from the die's metal
stack, so the block routes signals and supplies on M1 to M7. ``make tech``
derives the technology LEF and the RC set-up from those of the kit by deleting
M8, M9 and their vias, and changes nothing else. The top level also reserves a
band of M7 over the block for the node's coherence ring.

Ports, flit layouts, opcodes, outcomes and ring registers are specified in
*Interface*. This document describes how the slice meets them. Sizes and
margins derived below are estimates, marked as such, until a run replaces
them. Measured figures are kept in ``runs/``, as a table of the runs and a
short record of each run that decided something.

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
The ingress answers a read or an eviction with a retry when

* its set already has an open transaction,
* it is a read and no tracker entry is free, or
* it came on port 1 in the same cycle as a read or eviction of the same set
  on port 0.

The ingress does not wait for the tracker, and acknowledges are not retried.
An acknowledge can therefore always reach the tracker, and each entry can
close.

A lookup brings the directory entry to its final state at once. It either
grants at once, when there is nothing to snoop, or it sends one multicast
snoop and hands the tracker the vector of agents that must acknowledge. A miss
with both ways valid evicts a victim way. The victim's sharers get an
invalidating snoop in the same transaction, and the tracker entry then holds a
second vector for them. An acknowledge is matched to its entry by bank and
set, and its line tag decides which of the two vectors it clears. The grant
leaves when both vectors are empty.

Requests to one bank are looked up in the order of the bank queue, and two
requests that reach one bank in the same cycle are queued port 0 first.
Requests to different banks have no order between them. A response can leave
on either response port. The integration must deliver the messages for one
agent in the order in which the two ports accepted them (*Integration notes*,
"Response order"). Together with an entry that stays open until its grant has
been accepted, this keeps a snoop from overtaking the grant it depends on.

An agent answers each snoop with an acknowledge, also for a line that it has
already evicted. This is needed because an eviction that meets an open
transaction in its set is retried, so that transaction's snoop can reach an
agent that no longer holds the line.

The outcome of each request in each directory state, and the choice of the
victim way, are given in *Interface*, section "Transactions".

The protocol is model-checked before the tracker and bank RTL are settled.
``make model`` runs two Murphi models at the smallest size at which requests
collide, a message model (``model/murphi/messages.m``) and a cycle-by-cycle
model of one bank pipeline (``model/murphi/pipeline.m``). Between them they
check a single writer per line, no grant before a modified copy has been
written back or poisoned, at most one open transaction per set, no lost
sharer, each tracker entry freed, a done report that is neither early nor
lost, and freedom from deadlock. Their sizes, what they leave out and each
counterexample are described with the models.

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
2. Fence. Flits from dead agents are accepted, dropped and counted. A
   read or eviction of the domain that was accepted earlier and is still
   queued or in a bank pipeline is executed as a scrub of its set, with no
   response and no sharer added, and its tracker entry is freed.
3. Mask. Each lookup removes the dead agents from the sharer vector it reads
   before it decides anything, so live traffic does not snoop a dead agent. The
   tracker ANDs its copy of the mask into each acknowledge vector when the
   vector is written, and again in each cycle while the fence holds. This
   also catches a vector that was still in a stalled pipeline stage when the
   mask arrived. An entry records whether it waits for a modified owner. When
   the mask removes that owner, the tracker queues a poison record for the
   line and the grant is marked poisoned.
4. Walk. A walker in each bank steps through the 256 sets in the SRAM cycles
   that live traffic leaves free. The walker and the lookups share one update
   function. A way left with no sharer becomes invalid, and a modified way
   whose owner is dead produces a poison record. A set that does not change is
   not written back.
5. Drain. When all eight walkers are done, the slice waits until no tracker
   entry or pipeline stage holds a transaction of the domain and the bank
   poison buffers and the poison queue are empty.
6. Done. The report carries the domain. The fence and the mask are lifted when
   the report is taken.

The SRAM port of a bank is granted in a fixed order: the write-back of a
lookup, then a live request, then the walker. Each read of a set, the
walker's included, waits while that set has been read and not yet written
back. There is no bypass. This set interlock is the only stall inside a bank
pipeline besides full poison buffers and a busy response path.

Poison records from the eight banks and the tracker are gathered by the
poison queue, which numbers them as they enter and sends them on the poison
port in that order. The queue is a 512-entry FIFO in the two fakeram_256x64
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
looking complete (*Design review*, L4).

Units
-----

===================== ============================== ===== ===============================================================
module                instance                       count function
===================== ============================== ===== ===============================================================
``req_ingress``       ``u_ingress[0..1]``            2     port register, decode, fence, tracker search, retry, steering
``txn_tracker``       ``u_tracker``                  1     CAM on bank and set, two search ports, acknowledge vectors,
                                                           grant issue, drain status
``bank_queue``        ``u_bank[i].u_queue``          8     request FIFO of eight entries, two writes a cycle
``bank_pipe``         ``u_bank[i].u_pipe``           8     SRAM arbitration, read-modify-write, set interlock
``dir_update``        ``u_bank[i].u_pipe.u_update``  8     hit way, dead mask, sharer update, victim, new state, parity,
                                                           poison decision
``bank_walker``       ``u_bank[i].u_pipe.u_walker``  8     set counter and scrub issue
``rsp_xbar``          ``u_xbar``                     1     eight banks and the tracker onto two response ports, round robin
``poison_queue``      ``u_poison``                   1     record gathering and numbering, 512-entry FIFO, poison port
``domain_reset_ctrl`` ``u_reset_ctrl``               1     reset handshake, mask broadcast, walk start, drain and done
``ring_node``         ``u_ring``                     1     ring protocol, mask shadow and commit, status registers
                                                           (``ring_clk``)
``ring_cdc``          ``u_ring_cdc``                 1     mask transfer, mask refresh and status snapshot between the
                                                           clocks
``dir_ram``           ``u_bank[i].u_ram``            8     fakeram_256x128 wrapper
``poison_ram``        ``u_poison.u_ram[j]``          2     fakeram_256x64 wrapper
``sync_cell``         ``u_sync_core``,               2     two-flop reset synchronizers
                      ``u_sync_ring``
``clock_gate``        in all units                         ICG cell wrapper
===================== ============================== ===== ===============================================================

The tracker depth ``TRACKER_ENTRIES`` is the sizing parameter of the design.
It is 48 until the first synthesis, which sets it between 32 and 64 to bring
the instance count nearest 48,000.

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
eight cycles. A bank's output register holds a response only while both
response ports are busy.

Cycle 5 is fixed to one cycle and is the critical path of the design. Its
budget at the slow corner, with the kit's LVT scan flop at both ends, is as
follows (estimate).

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

Clocks and modes
----------------

============ ============ ======================================= ========= ==========================================
clock        port         func                                    shift     domain
============ ============ ======================================= ========= ==========================================
core         ``clk``      1.111 ns (900 MHz)                      10 ns     everything but the ring node
ring         ``ring_clk`` 10 ns (100 MHz), asynchronous to clk    10 ns     ring node and its side of ``ring_cdc``
============ ============ ======================================= ========= ==========================================

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Hold is also
met at the fast corner. The paths between the clocks are the handshakes in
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
ring registers by their write strobe.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 2:1 with its long edge on the south, sized
for 47% utilization with the macros counted. Flops are counted at the area
of their scan twin, because the swap comes after the floorplan (*Design review*,
B5).

=============================================== ======= ===========
item                                            count   area (um2)
=============================================== ======= ===========
flops at SDFHx1 area (0.3645 um2)               14,000  5,103
other cells at about 0.11 um2 (estimate)        34,000  3,740
tap and end-cap cells (estimate)                8,500   250
fakeram_256x128, 16.72 x 84.0 um                8       11,236
fakeram_256x64, 16.72 x 42.0 um                 2       1,404
total                                                   21,733
=============================================== ======= ===========

At 47% the core needs 46,240 um2, which is 304 x 152 um at 2:1. The core is
303 x 152 um (563 rows), which gives 47.2%. Each further 1,000 flops adds
about 365 um2, or 0.8 points of utilization, and each further 1,000 other
cells about 0.25 points. The outline is fixed at RTL freeze from the
synthesized netlist, counted the same way.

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

The channel width follows from the width of the core. Of its 303 um, the west
corner takes 30 um and the nine macro widths across the row (eight banks and
the poison stack) take 150.5 um. The east strip needs at least 14 um and is
given 14.5 um. That leaves 108 um, or 27.0 um for each of the four channels.
Each micrometre of gap between macros takes a quarter micrometre from each
channel.

===================== ======== ============== ===========
instance              x (um)   orientation    pins face
===================== ======== ============== ===========
``u_bank[0].u_ram``   30.00    FN             east
``u_bank[1].u_ram``   73.72    N              west
``u_bank[2].u_ram``   90.44    FN             east
``u_bank[3].u_ram``   134.16   N              west
``u_bank[4].u_ram``   150.88   FN             east
``u_bank[5].u_ram``   194.60   N              west
``u_bank[6].u_ram``   211.32   FN             east
``u_bank[7].u_ram``   255.04   N              west
``u_poison.u_ram[j]`` 271.76   FN             east
===================== ======== ============== ===========

The positions are nominal, with the west edge of each macro measured from the
west edge of the core, and the floorplan script snaps them to the placement
grid.

A channel offers 27 x 84 um, or 2,268 um2, to two banks. The queue and the
pipeline registers of one bank come to about 1,100 flops, so the two banks'
registers take about 800 um2 at scan-flop area. With their update logic the
channel is nearly 60% full, against 27% for the cell area of the core as a
whole (estimate). About 460 nets pass the mouth of each channel (the two
request buses in, two banks' responses and tracker hand-off out), and the
poison records add about 90. The mouth offers about 750 tracks on M3 and 560
on M5, and 420 more on M7 where the channel lies outside the reserved band.
The channels of banks 2 and 3 and of banks 4 and 5 lie wholly under the band
and have M3 and M5 alone.

South strip
~~~~~~~~~~~

Below the macro row a strip of 303 x 68 um holds the two request ingresses,
the tracker in the middle between them and the response crossbar. Each
ingress stands above its request pins and each response port register above
its response pins. The request and response buses run east and west along the
strip and turn north into the four channel mouths, so no signal has to cross
a macro. A wire over a macro would need M5 to M7, which carry the power grid
and lose a third of M7 to the top level.

East poison corner
~~~~~~~~~~~~~~~~~~

The two poison macros are stacked at the east end of the macro row, back to
back with bank 7 and flipped (FN) so that their pins face east. The poison
queue and the poison port registers stand in the 14.5 um strip between them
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
middle third of the die's width, 1,578 of the 4,734 tracks, from about 101 um
to 202 um. The floorplan holds it as a routing blockage on M7 for all nets,
supply nets included, so no shape of the block lies in it. M8 and M9 do not
exist in the derived technology.

Power grid
----------

The grid is on M1 to M7. The standard-cell rails are on M1 and M2. Straps run
on M5 (vertical) and M6 (horizontal) over the whole core, and M5 straps over
each macro tie its M4 supply pins. M7 straps outside the reserved band carry
the block's supply pins. Under the band there is no M7, so the current of the
middle third flows along M6 to the nearest M7 strap outside it, up to 50 um
away. The M6 straps are therefore about 0.54 um wide at a pitch of 4 um or
less for each net, at least under the band.

The specification's limit is a static drop of 3% per rail at the slow corner,
18.9 mV of 0.63 V, with 5 mW for each fakeram_256x128 and 3 mW for each
fakeram_256x64. The macros draw 46 mW, or 73 mA on each rail. The grid is
designed for 2%, or 12.6 mV, and the rest is margin.

The band covers banks 3 and 4 and parts of banks 2 and 5, about 14 mW of macro
power. The lateral M6 drop under the band can be estimated from the kit's M6
resistance of about 0.38 ohm per square (estimate). With 38 straps of 0.54 um
per net across the 152 um height, the M6 of one net has about 1.87 ohm over
the 101 um of the band. With the macro current placed where the macros stand,
and fed from both sides of the band, the drop in the middle is 6.4 mV (1.0%).
The stock straps (0.288 um at 5.4 um) would give 16.3 mV (2.6%) for this term
alone. The remaining 6.2 mV of the 2% target must cover the cell current under
the band, the M5 straps and vias over the macros and the rails. Each further
mW drawn in the middle of the band adds up to about 0.7 mV, so the 2% target
is tight. The first static IR run decides whether the M6 pitch under the band
must fall below 4 um. The straps take about a third of the M6 tracks where
they stand.

The block's 3% is measured from its supply pins. The drop in the top
level's grid adds to it (*Integration notes*, "Metal stack and supply").

Throughput and walk time
------------------------

The acceptance workload presents a flit on both request ports in each cycle,
with addresses spread evenly over the eight banks and their sets. Each of the
32 agents models a cache of 64 lines of this slice, so once its cache is full
an agent evicts a line before it reads a new one. Each snoop is acknowledged
within 16 cycles. In steady state about 45% of the flits are reads, 45%
evictions and 10% acknowledges. The reset domain holds 8 agents, which hold
512 lines in the modified state. The masks are written and committed over the
ring before the reset, since the default masks give each domain four agents.

Reads and evictions reach the banks, and acknowledges go to the tracker alone.
Each bank therefore gets 2 x 0.9 / 8, about 0.23 lookups a cycle. A lookup
takes two SRAM cycles, a read and a write-back, so live traffic uses about
45% of a bank's SRAM cycles. The response ports carry about 1.2 flits a cycle,
60% of their capacity. Eight-entry bank queues keep the request ports from
waiting on a busy bank (*Design review*, B1).

A walker needs at most two SRAM cycles per set, 512 for the 256 sets. In the
55% of SRAM cycles left over that takes about 930 cycles, or about 1,000 with
the set interlock. This is conservative, because fenced flits no longer reach
the banks. The 512 poison records come at about one in two cycles during
the walk, against one a cycle that the poison port drains, and the 512-entry
queue holds them all if the port stalls. The drain waits at most for the
16-cycle acknowledges and the last poison records. The done report is
expected about 1,100 cycles after the reset is accepted, 500 cycles inside
the limit of 1,600 (estimate). This assumes that the poison port is ready,
since the drain waits for the last record to leave.

The targets are at least 2,000 request flits accepted per 1,000 cycles over
the sustained window, which allows no cycle with a request port not ready,
and at most 1,600 cycles for the walk.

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

Integration notes
=================

``prs_slice`` is delivered as a hardened block of the node controller, one
instance for each of the sixteen directory slices. It is a flat block of
344.952 x 173.880 um (core 342.792 x 171.450 um) in ASAP7 on a metal stack cut
to M1 to M7. These notes give what the chip team must provide around it and
what the hand-off views contain. The ports and messages are specified in
*Interface*, and the block itself in *Specification*.

Figures marked as measured come from ``make handoff check-handoff`` and
the whole sign-off run full-17 on the layout of run final-13, which that run
built from a clean clone and signed off. The outline,
the pins and the M7 band follow the outline frozen at RTL freeze and do not
move with a new layout of the same RTL interface.

Metal stack and supply
----------------------

M8 and M9 do not exist in the die's stack. The block was built with a
technology LEF and RC set-up derived from the kit's by
``flow/tech/derive_tech.tcl``, which ``make tech`` runs into
``build/tech/asap7_tech_m7.lef`` and ``build/tech/asap7_setRC_m7.tcl``. It
deletes the layers V7, M8, V8, M9 and V9, the vias VIA78, VIA89 and VIA9Pad,
the via rules M8_M7, M9_M8 and Pad_M9, and the resistance of V7 and V8, and
changes nothing else. The top level must use the same derived technology, or
one with the same M1 to M7 and V1 to V6, since the abstract and the
parasitics rest on it.

The pins stand on the block's M5 tracks in x and M4 tracks in y, both at a
pitch of 0.048 um, and the band is cut along its M7 tracks at a pitch of
0.064 um, all offset from the block's origin as the floorplan script sets
them. Placed at an x and y that are multiples of 0.192 um, the block keeps
these tracks on those of a top with the same offsets. The block is placed
unflipped (N), because its pin edges and the fabric order are fixed in that
orientation.

The block has shapes on M1 to M7 only. Over the middle third of its width on
M7 it has no shape at all, supplies included. This band runs from 114.992 um
to 229.936 um from the block's west edge over its full height, and holds M7
tracks 1797 to 3592 of the block's 5390, as the floorplan derives it from the
track grid. The top level routes the node's coherence ring there. The rest of
M7 over the block carries the block's supply straps and signals, and the top
must not route there.

The supply pins are the block's vertical M7 straps in the west and east
thirds, 0.288 um wide at a pitch of 4.0 um for each net. Each of ``VDD`` and
``VSS`` has 28 straps in the west third and 28 in the east third. They run from
1.341 um above the south edge to 1.071 um below the north edge (``VSS`` to
1.016 um below it), so the top level's M7 straps, in line with them, must be
extended that far into the outline to meet their ends. The abstract's M7
obstruction covers that margin, and the top's supply router must therefore be
allowed to draw its supply wires onto the pins there.

With the workload's activity the block draws 73.7 mW at SS (run full-17):
the 46 mW that the specification gives the ten SRAMs, 11.1 mW that their
Liberty adds at the clock and data pins, and 16.6 mW of standard cells. Each
SRAM is clocked only in the cycles that select it, so the figure follows the
traffic.

The specification's limit is a static drop of 3% per rail at SS, measured from
these pins. The block's own drop is 1.37% on ``VDD`` and 1.35% on ``VSS`` with
the workload's activity at 73.7 mW (run full-17, an estimate, because the
SRAMs have power figures only from the specification and their Liberty). The
drop in the top's grid up to the pins adds to it. A node budget that holds
every cell of the block within 3% from the bumps leaves the top 1.63%
(10.3 mV of 0.63 V) up to the ``VDD`` pins and 1.65% (10.4 mV) up to the
``VSS`` pins. If the node gives the block its
whole 3% from its pins instead, the drop in the top's grid must be budgeted
on top of it.

With the default toggle rate of the flow's own analysis, the vectorless check
that a chip team commonly runs on a block, the block's drop is 2.06% on
``VDD`` and 2.05% on ``VSS`` at 150 mW (run final-13). That analysis gives
``scan_en`` the default activity, because it does not follow the case
analysis of the ``func`` mode, and so counts every clock gate open and every
scan flop loading from its chain half of the time. With ``scan_en`` held low
the drop is 1.17% on ``VDD`` and 1.15% on ``VSS`` (run power-3), and a
vectorless check at the top should hold it low in the same way. The
figures are estimates, because the SRAMs have power figures only from the
specification.

Fabric pins
-----------

The request and response ports stand on the south edge in the fabric's order,
from west to east:

1. ``rsp0_valid``, ``rsp0_ready``, ``rsp0_flit[71:0]``
2. ``req0_valid``, ``req0_ready``, ``req0_flit[79:0]``
3. ``clk`` and ``rst_n``
4. ``req1_valid``, ``req1_ready``, ``req1_flit[79:0]``
5. ``rsp1_valid``, ``rsp1_ready``, ``rsp1_flit[71:0]``

Each bus is placed in ascending bit order from west to east, with its valid
and ready pins ahead of it. The floorplan script builds this order as the list
that places the pins and writes the same list to ``fabric_pins.csv``, one line
for each pin with its place in the order, port, edge, layer and position. The
hand-off takes that file unchanged once every line is found on the south edge
of the final layout, so the order has one source. It is the file to route the
fabric to.

====== ======= ===== ================================================================
edge   pins    layer ports
====== ======= ===== ================================================================
south  314     M5    fabric request and response ports, ``clk`` and ``rst_n``
east   66      M4    poison port (``psn_*``)
west   125     M4    reset handshake, ring port, ``ring_clk`` and ``ring_rst_n`` on
                     the upper part, scan pins on the lower part
====== ======= ===== ================================================================

Signal pins are 0.084 um deep from the edge and one track wide.

Clocks
------

============ ============ ============= ========================= ========================
clock        func period  shift period  uncertainty               relation
============ ============ ============= ========================= ========================
``clk``      1,111 ps     10,000 ps     30 ps setup, 8 ps hold
``ring_clk`` 10,000 ps    10,000 ps     30 ps setup, 8 ps hold    asynchronous to ``clk``
============ ============ ============= ========================= ========================

The top level must treat the two clocks as asynchronous. All paths between
them are inside the block, in its handshakes. ``clk`` enters in the middle of
the south edge and ``ring_clk`` on the west edge, and the top balances each
against the block's insertion delay. The insertion below is that of the
block's registers with its own derates (measured). It is read from the
views' clock tree arcs at zero input slew at every corner, with the earliest
arc scaled by 0.95 and the latest by 1.05.

============ ======== ========================= =========================
clock        corner   insertion, rising edge    minimum period (func)
============ ======== ========================= =========================
``clk``      SS       270.5 to 360.3 ps         1,020.0 ps (estimate)
``clk``      TT       198.2 to 270.0 ps         769.8 ps (estimate)
``clk``      FF       158.5 to 220.3 ps         633.5 ps (estimate)
``ring_clk`` SS       136.2 to 167.7 ps         985.6 ps
``ring_clk`` TT       101.0 to 124.4 ps         719.8 ps
``ring_clk`` FF       80.8 to 100.5 ps          572.4 ps
============ ======== ========================= =========================

The minimum period of ``clk`` includes paths through the SRAMs, whose Liberty
has a typical view only, and is therefore an estimate at every corner.

Clock and port budgets
----------------------

The budgets below are the external delays that the top level may use before
an input pin and after an output pin, counted from the mean clock arrival at
the block's port registers. The hand-off constraints name the register nearest
that mean for each clock. The rest of the period, less the uncertainty,
belongs to the block. The minimum external delay is zero on all ports, so hold
is met inside the block.

=================== ============================================== ============ =============== ===============
interface           ports                                          clock        outside (ps)    inside (ps)
=================== ============================================== ============ =============== ===============
request 0, 1        ``req0_*``, ``req1_*``                         ``clk``      500             611
response 0, 1       ``rsp0_*``, ``rsp1_*``                         ``clk``      500             611
poison              ``psn_*``                                      ``clk``      550             561
reset handshake     ``rstc_req_*``, ``rstc_done_*``                ``clk``      450             661
ring                ``ring_in_*``, ``ring_out_*``                  ``ring_clk`` 4,500           5,500
scan                ``scan_en``, ``scan_in``, ``scan_out``         by chain     40% of period   60% of period
=================== ============================================== ============ =============== ===============

The block's own constraints take each input as driven by a BUFx2_ASAP7_75t_L
cell and each output as loaded with 10 fF. The hand-off views leave the
driving cell out, since the top drives the pins with its own cells.

Flat timing of a top with the block inside can read hold 4 to 6 ps worse
than the block alone, and that room must be left at the ports. The hold slack
at the port registers under the budgets is the following (measured, ``func``
mode, by the hand-off read-back of run full-17).

=================== =========== =========== ============ ============
interface           inputs SS   inputs FF   outputs SS   outputs FF
=================== =========== =========== ============ ============
request 0           39.8 ps     24.6 ps     179.7 ps     97.8 ps
request 1           34.5 ps     25.0 ps     168.1 ps     101.5 ps
response 0          52.6 ps     34.6 ps     145.8 ps     77.0 ps
response 1          52.3 ps     31.5 ps     121.2 ps     56.1 ps
poison              73.5 ps     31.0 ps     78.4 ps      38.2 ps
reset request       78.1 ps     34.9 ps     150.5 ps     83.7 ps
reset done          170.7 ps    66.4 ps     164.7 ps     92.9 ps
ring                55.3 ps     24.4 ps     114.2 ps     56.6 ps
scan chains         49.2 ps     25.6 ps     118.7 ps     54.6 ps
=================== =========== =========== ============ ============

The input ports are repaired against a minimum external delay of -12 ps,
because the hand-off model of release 1.1 read hold at the request 0 inputs
14.4 ps worse than the block's own timing and left them 5.9 ps, short of the
6 ps that flat timing can lose. The smallest margins are now 34.5 ps at SS,
at the request 1 inputs, and 24.4 ps at FF, at the ring inputs (run
full-17), which keep at least 18.4 ps after what flat timing can lose.
Inside the block the worst hold slack is +7.3 ps at FF (run full-17), so
internal paths read flat at the top keep at least about 1.3 ps, and the
block's own sign-off stays the reference for them.

The port registers are not all clocked at the mean. Sign-off finds them
within 23.2 ps of the ``clk`` mean at SS, 24.1 ps at TT and 23.5 ps at FF
(run full-17), and the top must budget that spread on top of the external
delays above. Sign-off's farthest register at SS is the reset controller's
``u_reset_ctrl.state[1]``, 23.2 ps after the mean. With the
flow's parasitics (``make port-skew`` on final-13, run full-18) the port
registers lie from 14.5 ps before the mean at SS, the poison output register
``u_poison.g_out[0].stored[12]`` behind the clock gate
``u_poison.g_out[0].u_gate_out``, to 40.2 ps after it, the poison queue's
``u_poison.bank_sent[3]``, which ``psn_ready`` reaches through logic, and
``u_reset_ctrl.state[1]`` lies 18.7 ps after it. The tree builder balances
gated branches against free ones only to its 25 ps skew target. On release
1.1 sign-off read 19.0 ps, on the poison output register
``u_poison.g_out[0].stored[53]``, on final-8 21.0 ps and on final-10
17.9 ps.
The spread stands, since it is within the 55.6 ps that the specification
allows, and the top budgets it from these figures.

Parasitics and timing correlation
---------------------------------

The block's flow and its sign-off time a layout alike when they read the
same parasitics: on the layout of release 1.1 the flow's timer with
sign-off's SPEF read setup at SS within 0.1 ps of sign-off (run corr-1).
Their extractors differ. Sign-off extracts with the machine's own OpenROAD
build, the flow with the router's, from the same rules and via
resistances, and the router's build reads 16% more capacitance over all
nets (a fifth more at the median net, up to three fifths more on a clock
trunk). Sign-off therefore reads most setup paths faster and hold a few
picoseconds worse: on final-5 setup at SS 15.7 ps better and hold at FF
4.6 ps worse. A path whose capture clock loses more capacitance than its
launch side can still read worse at sign-off, as one did by 4.2 ps on
final-4. The hand-off views and SPEF are the router's (see "Hand-off
views"), so a top timed with them sees the flow's more pessimistic setup.

Reset sequencing
----------------

The two clocks have separate resets, ``rst_n`` and ``ring_rst_n``. Both are
active low and may change at any time relative to the clock, because each is
sampled by a two-flop synchronizer. Its clock must run while it is asserted,
and it must be held low for at least four cycles of that clock. Inside the
block the path from each pin to its synchronizer is bounded to 1.0 ns, and
with the flop's setup it takes 53 to 93 ps at SS. The top treats both pins as
asynchronous inputs and bounds its own reset net to them as it needs.

After ``rst_n`` rises, the core initializes the directory for 256 cycles and
asks the ring side for a copy of the committed masks. The request ports and
``rstc_req_ready`` stay low until both have ended, which cannot happen before
the ring side is out of reset. ``ring_rst_n`` should therefore be released no
later than ``rst_n``. At power-up, software writes the domain masks and
commits them before the first domain reset, because the default masks give
each domain four agents.

A core reset alone loses all flits accepted before it and all open
transactions, and abandons a domain reset in progress. The reset controller
must name that domain again once ``rstc_req_ready`` is high.

A ring reset alone returns the ring registers to their defaults and leaves
the core's masks in place. Software must commit the masks again afterwards,
since MASK_COMMITTED otherwise shows the defaults while the core uses the
masks committed before.

Request order
-------------

Each agent is bound to one request port, and the fabric must deliver the
requests of one agent in the order in which the agent sent them, through that
port. The protocol model shows that a read overtaking the same agent's evict
of that line leaves a copy that the directory does not list (*Design review*,
M1). Each request port accepts its flits within a bounded wait when both ports
load one bank, by the port-fairness rule given in *Interface*, section
"Transactions", which states the bound and the load under which it holds.

Response order
--------------

A response can leave on either response port. The messages for one agent must
reach that agent in the order in which the two ports accepted them, so the
fabric must keep that order from ``rsp0`` and ``rsp1`` to the agent. Two
messages accepted in the same cycle on both ports can be delivered in either
order. They always concern different sets, because a set's next transaction
looks up only after the grant of the one before has been accepted.

Agents
------

The protocol rests on these rules for the agents, which *Interface*, section
"Transactions", states in full:

- An agent answers every snoop with an acknowledge, also for a line that it
  has already evicted, and takes snoops and grants without waiting for its
  requests to move.
- An agent that is answered with a retry sends the read again. The slice
  never retries an evict.
- An agent can buffer an acknowledge for every snoop it can have outstanding,
  one for each tracker entry (*Design review*, R5).
- An exclusive copy is clean and read-only. An agent writes a line only while
  it holds it modified.
- The agents of a domain stop sending reads and evicts before the reset
  controller names the domain, which it does once the fabric has delivered
  them all. They answer every snoop until the reset is accepted, also while
  the reset of their domain waits for that of another domain, and send
  nothing from the accept on. The controller takes the done report only after
  the fabric has delivered every acknowledge that they sent.
- The fabric delivers an acknowledge that an agent sent before its domain's
  reset was accepted by the 32nd edge after that accept at which the
  ``ready`` of the agent's request port is high. Edges at which the slice
  holds the port not ready do not count. The slice takes a dead modified
  owner's ack or ack dirty up to then as proof that memory holds the line,
  and poisons neither the line nor the waiting grant. A later one may find
  the record queued.

Register ring
-------------

The slice is one node of the node controller's register ring, clocked by
``ring_clk``. A packet passes through the node in one ring cycle. The node has
no address strap. The ring master addresses it by the hop count in the packet,
which each node passing a request on decrements, so that the node that sees
a count of zero answers. The packet and register layouts are in *Interface*,
sections "Register ring" and "Ring registers".

While the ring side of the slice is in reset, the node still forwards packets
but answers none. A request addressed to it comes back to the ring master with
the response bit low, and the master must send it again. The forwarding
register has no reset, so ``ring_out_valid`` follows ``ring_in_valid`` one
ring cycle later from the first ``ring_clk`` edge on. The ring must therefore
be clocked, with ``ring_in_valid`` low, before the master starts.

SRAM layout
-----------

The kit provides abstracts and a typical Liberty view of its SRAMs but no
layout. The block's GDS therefore holds the eight fakeram_256x128 and two
fakeram_256x64 instances as empty cells under those names, which integration
fills from the memory maker's layout before the chip's checks. The abstracts'
pins, all on M4 on the macro's left edge, are what the block was routed to,
and the merged layout must have its pins and supply stripes where the kit's
abstracts (``fakeram_256x128.lef`` and ``fakeram_256x64.lef`` of the ASAP7
platform) put them. Those abstracts place each M4 signal pin 24 nm from the M4
supply stripe of its track, where the DRC deck asks 40 nm (rule M4.S.2). With
the cells empty the block's GDS had no such marker in run gds-1, which
checked the layout of final-2 in the 126 of 630 windows that sign-off's DRC
draws. The layouts since then were checked for that rule only in the
windows of their own sign-off DRC runs, which found no marker of any rule.
The merged layout must be checked against that rule where it is filled. The SRAMs'
timing in the views rests on their typical view with a 10% derate either
way.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from a copy of the
final layout in ``build/final/`` and of the floorplan's
``build/floorplan/fabric_pins.csv``. The copy is refused while the GDS is
older than the DEF, the DEF or netlist is older than the database, the
floorplan's list is newer than the database, or a file changes during the
copy. Every view is made from that copy by ``make``, so a new layout gives new
views without any hand edit.

======================== ============================ ==================================================
view                     file                         contents
======================== ============================ ==================================================
layout                   ``prs_slice.gds``            GDS of the final layout, top cell ``prs_slice``,
                                                      SRAMs as empty cells
netlist                  ``prs_slice.v``              final netlist with the scan chains, without tap
                                                      and fill cells or supply ports
abstract                 ``prs_slice.lef``            outline, pins, supply pins and obstructions on
                                                      M1 to M7 with the reserved band open
timing, ``func`` mode    ``prs_slice_func_ss.lib``    SS, 0.63 V, 100 C
\                        ``prs_slice_func_tt.lib``    TT, 0.7 V, 25 C
\                        ``prs_slice_func_ff.lib``    FF, 0.77 V, 0 C
timing, ``shift`` mode   ``prs_slice_shift_ss.lib``   SS, with arcs on ``scan_en``
\                        ``prs_slice_shift_tt.lib``   TT, with arcs on ``scan_en``
\                        ``prs_slice_shift_ff.lib``   FF, with arcs on ``scan_en``
parasitics               ``prs_slice.spef``           extracted from the final layout, for SS, TT and FF
constraints              ``prs_slice_func.sdc``       ``func`` mode: clocks, budgets and exceptions
\                        ``prs_slice_shift.sdc``      ``shift`` mode: the same at the shift period
fabric pin order         ``fabric_pins.csv``          south-edge pins, west to east, from the floorplan
======================== ============================ ==================================================

The abstract blocks M1 to M6 over the whole block and M7 outside the reserved
band. Its pins are the shapes of the final layout, the signal pins on M4 and
M5 at the edges and ``VDD`` and ``VSS`` on the M7 straps. The router's
abstract blocks all of M7, so the band is cut out of the M7 obstruction
afterwards. The cut reaches 16 nm, half the M7 spacing, past each edge of the
band, so that the top can route on the outermost tracks of the band. Every M7
shape of the GDS lies under the obstruction that remains. The abstract
carries no antenna figures.

ASAP7 has one set of extraction rules, so one SPEF serves all three corners.

The constraints of each mode are written by script from
``constraints/func.sdc`` and ``constraints/shift.sdc``, so that a plain timer
reads them on the routed block. They differ in three points. The
``set_driving_cell`` line is left out, because it names a cell of the slow
library and the timing views would count it into every arc. The clocks are
propagated without a condition, since the tree is built. The procedure for
the mean clock arrival is not sourced, and the budgets of each clock count
from one register clock pin named in the file, the register nearest the mean
clock arrival at SS, TT and FF.

Each timing view is written with the cell libraries of its own corner alone,
the SRAMs' typical view, the constraints of its mode and the SPEF. It gives
setup and hold at every input and clock-to-output at every output against
``clk`` or ``ring_clk``, and on each clock pin the minimum period, the minimum
pulse width for both levels and the insertion delay. The views follow these
conventions:

- Setup, hold, minimum period and pulse width carry the block's own derates
  (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAMs' arcs).
  Clock-to-output and insertion do not. The top must derate the block's
  instance by 0.95 early and 1.05 late on cell delays, as a top with those
  derates on every cell does, and the views then give the block's own timing.
  Without it the late clock-to-output arcs read about 5% short and the early
  ones about 5% long, by up to 39 ps at SS, which hides setup and hold misses
  at the top.
- The pulse widths leave out the clock tree's reconvergence credit and are
  up to 30 ps above what the block needs at SS. The minimum period is the
  block's own.
- ``rst_n`` and ``ring_rst_n`` have a setup arc to their clock that is the
  delay from the pin to the synchronizer with its setup, 45.7 ps and 52.1 ps
  at SS with an ideal input edge, taken without clock latency as the 1.0 ns
  bound of the constraints is, and no hold arc. A top that bounds its reset
  net with ``set_max_delay -ignore_clock_latency`` to these pins gets that
  internal delay added to its own. Timed against the clock edge as a plain
  setup, the arc is pessimistic by the clock insertion.
- The router's timer counts two pins of a gate that carry one signal as
  switching together, and its timing model writer can charge far more for
  this than the block's own timing does. ``rstc_req_valid`` enters the domain
  multiplexers of the reset controller directly and through an inverter, and
  on the layout of run full-4 the writer added 13.9 ps for it to the setup of
  the rising edge at SS, where the block's timing adds 0.3 ps. The model
  script therefore writes a second model with the inputs of each gate timed
  one by one. Every input whose setup or hold tables differ between the two
  models has them shifted to the block's own timing at each input slew, and
  the writer's dependence on the clock slew is kept. On final-13, 52 to 57
  inputs of each view are affected (run full-18). In run final-10 the largest change was that of the
  rising setup of ``rstc_req_valid``: 10.0 ps at SS, 7.7 ps at TT and 6.6 ps
  at FF. On final-13 (run full-18) it is the rising setup of
  ``ring_in_valid``, 0.44 ps at SS.
- In the ``func`` views ``scan_en`` has no arc, because the mode holds it low.
  The ``shift`` views are written with ``scan_en`` free of its case analysis,
  so that they time its switching. Its setup arcs are the delay of its buffer
  tree, 2,189.9 ps to ``clk`` and 1,093.9 ps to ``ring_clk`` at SS, and
  ``scan_en`` must be stable that long before the first edge that must see it.
  The other scan pins have arcs in both modes.
- The ``func`` and ``shift`` views must be loaded in separate timer sessions
  or scenes. A timer compares every later library of a cell with the first it
  reads, and the two modes differ in the arcs of ``scan_en``.

The views carry no power figures, and their area is that of the cells and
macros, not of the outline.

Read-back check
---------------

``make check-handoff`` reads every view back and compares it with the final
layout. The structure is read in OpenROAD, and each timing view is compared
with the routed database at its own corner and mode, with its SPEF and the
hand-off constraints. The check ends with the count of items passed and
failed, and fails on any failed item or on a part that did not run to its end.

==================================== ===============================================================
item                                 fails when
==================================== ===============================================================
``lef``                              the abstract does not read cleanly, or its size is not the die's
``placed_pins``, ``pin_edges``       a pin of the abstract differs from the final DEF in name, layer,
                                     shape or edge
``supply_pins``                      ``VDD`` or ``VSS`` is not on the M7 straps of the final DEF
``obstructions``, ``m7_band``        M1 to M6 are open anywhere, M7 is blocked inside the band or open
                                     beside it, or the layout's band is not the middle third of the
                                     M7 tracks
``liberty``, ``pins``, ``supplies``, a view does not read cleanly, its pins differ from the abstract,
``conditions``, ``corners``          its conditions differ from the kit's corner, or the insertion
                                     does not fall from SS to TT to FF
``arcs``                             an input lacks setup or hold, an output lacks clock-to-output, a
                                     clock lacks period, pulse width or insertion, or a reset input
                                     has a hold arc
``inputs``, ``outputs``, ``resets``  an arc at zero input slew and the 10 fF load differs by more
                                     than 2 ps from the routed timing of the same port edge, or a
                                     reset's bound has negative slack
``bounds``, ``insertion``            the minimum period or insertion differs by more than 2 ps from
                                     the routed timing, or a pulse width is below the routed need
``pins/netlist``, ``sdc``, ``spef``  the netlist's ports differ from the abstract, or the constraints
                                     or parasitics do not read on the netlist without a warning
``fabric_pins``, ``fabric_order``    the pin order file differs from the south-edge pins of the final
                                     DEF, or from the order under "Fabric pins"
``gds_top``, ``gds_layers``          the GDS has another top cell, a shape on V7, M8, V8, M9 or V9, or
                                     a layer outside the kit's layer table
``gds_band``, ``gds_m7``             an M7 shape lies in the band or outside the abstract's M7
                                     obstruction
``gds_srams``                        an SRAM cell or instance is missing, or another cell is empty
==================================== ===============================================================

The tolerance of 2 ps is well inside the 4 to 6 ps that flat timing can lose
at the top. Each edge of a port is compared with its own table, since the
worse edge alone hides a table that is wrong on the other. On final-13 (run
full-18) all 91 items pass, and the largest differences are 0.25 ps on the
input arcs, 0.76 ps on the output arcs, 0.18 ps on the minimum period of
``ring_clk`` and 0.01 ps on the insertion.
The check prints the minimum period of ``clk`` as an estimate, and prints the
hold and setup slack of each interface under the budgets, from which the
table in "Clock and port budgets" is taken.

``make check-handoff-fault`` damages one view at a time in a folder that links
to all the others, runs the parts of the check that read it, and passes only
when each part ran to its end and the check failed on the item named. In run
full-8, on the views of final-7, the check failed as required on all 14
damaged views below.

===================== ========================== ============================================ ==================
fault                 view                       damage                                       item
===================== ========================== ============================================ ==================
``lef_pin``           ``prs_slice.lef``          ``rsp0_valid`` renamed                       ``pins``
``lef_band``          ``prs_slice.lef``          M7 obstruction closed over the band          ``m7_band``
``liberty_arc``       ``prs_slice_func_ss.lib``  ``rsp0_valid`` clock-to-output 10% longer    ``outputs``
``liberty_bound``     ``prs_slice_func_tt.lib``  minimum period of ``clk`` removed            ``arcs``
``liberty_reset``     ``prs_slice_shift_ff.lib`` ``rst_n`` setup 50% longer                   ``resets``
``liberty_input``     ``prs_slice_shift_ss.lib`` ``rstc_req_valid`` setup 10 ps longer         ``inputs``
``liberty_edge``      ``prs_slice_func_ss.lib``  ``rstc_done_valid`` falling output 10 ps     ``outputs``
                                                 earlier, the rising one unchanged
``spef``              ``prs_slice.spef``         capacitance of ``rsp0_valid`` times 100      ``outputs``
``gds_layer``         ``prs_slice.gds``          a box on M8                                  ``gds_layers``
``gds_band``          ``prs_slice.gds``          an M7 box in the band                        ``gds_band``
``gds_top``           ``prs_slice.gds``          top cell renamed                             ``gds_top``
``fabric_pins``       ``fabric_pins.csv``        two pins swapped                             ``fabric_pins``
``netlist``           ``prs_slice.v``            ``rsp0_valid`` renamed                       ``pins/netlist``
``sdc``               ``prs_slice_shift.sdc``    a line naming a port that does not exist     ``sdc``
===================== ========================== ============================================ ==================

Integration notes
=================

``prs_slice`` is delivered as a hardened block of the node controller, one
instance for each of the sixteen directory slices. It is a flat block of
336.96 x 169.56 um (core 334.8 x 167.4 um) in ASAP7 on the M1 to M7 stack. These notes give what the chip
team must provide around it. The ports and messages are specified in
*Interface*, and the block itself in *Specification*.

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
and ready pins beside it. The flow writes the order that it placed to
``fabric_pins.csv`` in the floorplan's build folder
(``build/floorplan/fabric_pins.csv``), one line for each pin with its place in
the order, port, edge, layer and position. That file is part of the hand-off
and is the one to route the fabric to.

The poison port (``psn_*``) is on the east edge. The reset handshake, the
ring port, ``ring_clk`` and ``ring_rst_n`` are on the upper part of the west
edge, and the scan pins on its lower part. Pins are on M4 and M5.

Request order
-------------

The fabric must deliver the requests of one agent in the order in which the
agent sent them, through one request port. The protocol model shows that a
read overtaking the same agent's evict of that line leaves a copy that the
directory does not list (*Design review*, M1).

Response order
--------------

A response can leave on either response port. The messages for one agent must
reach that agent in the order in which the two ports accepted them, so the
fabric must keep that order from ``rsp0`` and ``rsp1`` to the agent. Two
messages accepted in the same cycle on both ports can be delivered in either
order. They always concern different sets, because a set's next transaction
looks up only after the grant of the one before has been accepted.

Agents must answer each snoop with an acknowledge, also for a line that they
have already evicted, and must send again any request that was answered with a
retry.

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

Reset sequencing
----------------

The two clocks have separate resets, ``rst_n`` and ``ring_rst_n``. Both are
active low and may change at any time relative to the clock, but each is
sampled by a two-flop synchronizer. Its clock must run while it is asserted,
and it must be held low for at least four cycles of that clock.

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

Metal stack and supply
----------------------

The block has shapes on M1 to M7 only. M8 and M9 do not exist in the die's
stack. Over the middle third of the block's width, from 112.304 um to
224.624 um from its west edge, the block has no shape on M7, supplies
included. These 1,755 of the 5,265 M7 tracks are left for the node's
coherence ring. The rest of M7 over the block
carries the block's supply straps and signals, and the top level must not
route there.

The supply pins (``VDD``, ``VSS``) are the block's vertical M7 straps in the
west and east thirds, which run the full height of the block. Their
positions are in the abstract. The top level continues them with its M7
straps, in line with them, at the north and south edges. The block
keeps its static drop within 3% per rail measured from these pins. The drop
in the top level's grid up to the pins adds to it, so the node's IR budget
must leave the block its 3%.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff/``. They
are made from a copy of the final layout in ``build/final/``. The copy is
refused while the GDS is older than the DEF, the DEF or netlist is older than
the database, or a file changes during the copy. The router writes the
abstract, the parasitics, the constraints and the fabric pin list in one
session, and each timing model in a session of its own.

================ ====================== ==============================================
view             file                   contents
================ ====================== ==============================================
layout           ``prs_slice.gds``      merged GDS of the final layout, with
                                        ``prs_slice`` as its top cell
netlist          ``prs_slice.v``        final netlist with the scan chains, without
                                        tap and fill cells or supply ports
abstract         ``prs_slice.lef``      outline, pins, and obstructions on M1 to M7
                                        with the reserved M7 band open
timing models    ``prs_slice_ss.lib``   SS, 0.63 V, 100 C
\                ``prs_slice_tt.lib``   TT, 0.7 V, 25 C
\                ``prs_slice_ff.lib``   FF, 0.77 V, 0 C
parasitics       ``prs_slice.spef``     extracted from the final layout
constraints      ``prs_slice.sdc``      functional mode: clocks, port budgets and
                                        exceptions
fabric pin order ``fabric_pins.csv``    south-edge pins as placed, west to east
================ ====================== ==============================================

The abstract blocks M1 to M6 over the whole block. Its pins are the shapes of
the final layout, the signal pins on M4 and M5 at the edges and ``VDD`` and
``VSS`` on the M7 straps. The router's abstract blocks all of M7, the reserved
band included, so the band is cut out of the M7 obstruction afterwards. The
cut reaches 16 nm, half the M7 spacing, past each edge of the band, so that the
top can route on the outermost tracks of the band. Every M7 shape of the GDS
lies under the obstruction that remains. The abstract carries no antenna
figures.

Each timing model is written with the cell libraries of its own corner alone,
the SRAMs' typical view, ``prs_slice.sdc`` and ``prs_slice.spef``. It gives
setup and hold at the inputs and clock-to-output at the outputs against
``clk`` or ``ring_clk``, the clock insertion delay, the minimum period and the
minimum pulse width. The block's own derates are part of the arcs, so a top
that derates the block's instance as well counts them twice on the delay arcs.
The exceptions between the two clocks are left out of the models, and
``rst_n`` and ``ring_rst_n`` keep a setup check against their clock in place of
the delay bound. Arcs through the SRAMs are estimates, because the macros have
a typical view only. The models carry no power figures, and their area is that
of the cells and macros, not of the outline.

The parasitics are extracted by the router from the final database with the
kit's extraction rules. ASAP7 has one set of rules, so the same file serves the
slow and the fast corner.

``prs_slice.sdc`` is written by script from ``constraints/func.sdc``, so that
a plain timer reads it on the routed block. It differs in three points:

- The ``set_driving_cell`` line is left out. It names a cell of the slow
  library, and the timing models would count it into every arc.
- The clocks are propagated without a condition, since the tree is built.
- The procedure for the mean clock arrival is not sourced. The budgets of each
  clock count from one register clock pin, named in the file, which is the
  register nearest the mean clock arrival at SS, TT and FF in the final layout.

The constraints of the shift mode are not part of the hand-off, and
``scan_en`` has no arc in the models, since the functional mode holds it low.

``fabric_pins.csv`` is written from the final layout, in the format of the
floorplan's list, and the hand-off build reports whether the two agree.

``make check-handoff`` reads the views back and fails on any of these:

- OpenROAD does not read the abstract or one of the models cleanly.
- The pins of the abstract, of each model and of the netlist differ in name or
  direction, or the abstract's pins stand elsewhere than in the final DEF.
- M1 to M6 are not blocked over the whole block, M7 is blocked inside the band
  or open beside it, or an M7 shape of the GDS lies outside the obstruction.
- A model is not at the kit's voltage and temperature for its corner, or the
  clock insertion delay does not fall from SS to TT to FF.
- The constraints do not read on the netlist without a warning.
- The fabric list differs from the south-edge pins of the final layout or from
  the fabric's order given under "Fabric pins".
- The GDS has a top cell other than ``prs_slice``.

``make check-handoff-fault`` renames one pin in a copy of the abstract and
passes only if the check fails on the pin lists.

Clock and port budgets
----------------------

============ ============ ============= ========================= ========================
clock        func period  shift period  uncertainty               relation
============ ============ ============= ========================= ========================
``clk``      1,111 ps     10,000 ps     30 ps setup, 8 ps hold
``ring_clk`` 10,000 ps    10,000 ps     30 ps setup, 8 ps hold    asynchronous to ``clk``
============ ============ ============= ========================= ========================

The top level must treat the two clocks as asynchronous. All paths between
them are inside the block, in its handshakes. The clock arrives at ``clk`` in
the middle of the south edge, and the top balances it against the insertion
delay in the timing model.

The budgets below are the external delays that the top level may use before
an input pin and after an output pin, counted from the mean clock arrival at
the block's port registers. The rest of the period, less the uncertainty,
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

Each input is taken as driven by a BUFx2_ASAP7_75t_L cell and each output as
loaded with 10 fF. ``rst_n`` and ``ring_rst_n`` are asynchronous, and inside
the block their wires to the synchronizers are bounded to 1.0 ns.

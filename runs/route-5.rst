route-5: nets between two channels above the SRAMs
====================================================

The layout of route-4g, rebuilt byte for byte by the flow of commit a39be51
(run full-16), misses the slew limit of 320 ps on twelve nets. Each runs
between two buffers, or a register and a buffer, that stand in the upper
parts of channels 1 and 2, on either side of the macros of banks 3 and 4.
The routed wires, traced on the extracted layout of full-16:

=================================================== =============================== ========= =========
from (x, y in um)                                   to                              wire (um) slew (ps)
=================================================== =============================== ========= =========
bank 5 ``result[43]``, buffer at (192.0, 167.5)     tracker cell at (120.0, 172.4)  308       865
bank 5 ``result[49]``, buffer at (190.6, 169.2)     tracker cell at (129.4, 172.4)  292       523
dead-agent mask broadcast, buffer at (150.2, 170.5) bank 4 and 5 mask copies        266       512
bank 4 ``record_produced[7]``, at (194.3, 147.8)    bank 3 ``s3_way0[29]``          236       342
=================================================== =============================== ========= =========

The other eight are of the same kinds, with wires of 171 to 302 um and
slews of 327 to 510 ps.

The straight way between the two channels is 35 um of macros. Over the
macros the grid takes M5 and M6, and under the reserved band M7 too, so the
router takes each net down channel 2 on M5, west along the south strip and up
channel 1. The placer, the timing repairs and the slew repair judge the nets
by estimates that run straight over the macros, which is why the repairs put
their buffers in a chain along the north edge and then find nothing to mend.

On the placement of the same flow, 486 signal nets have pins more than
10 um above the macros' lower edge in two channels (160 of them between
channels 1 and 2), and about 1,000 cells on them stand in a channel that is
not their bank's: tracker cells, bank 1 and 2 logic in channels 1 to 3, and
buffers. Most such nets meet the limit, over M6 and M7 where these are free
or by a shorter detour.

Trials at placement
-------------------

Each ran in a checkout of its own from full-16's synthesis, floorplan and grid.

======== ================================================ ========================================
run      change after global placement                    result
======== ================================================ ========================================
route-5a every cell of another unit in a channel changes  setup -670.9 ps after placement (full-16:
         places with a cell of the channel's banks in     +5.8 ps), TNS -337 ns: the banks' cells
         the south strip, nearest the mouth first         that came up lost their paths to the
                                                          south strip
route-5b a region holds the units other than the banks    the placer takes a region as a fence:
         to the south strip and the end columns           the banks were packed into the channels
                                                          at 89%, setup -781.4 ps, drop 3.12%
route-5c the cells on nets between channels that stand    1,640 cells moved, setup -239.1 ps after
         in another bank's channel move straight down     placement and +27.0 ps after the trees
         into the south strip                             (full-16: +51.3 ps); global routing
                                                          overflowed at the mouth of channel 2
                                                          (1,875 nets across 1,824 tracks)
route-5d as route-5c, but a cell that serves one bank     setup -891.7 ps after placement, 759 such
         goes into that bank's channel, and the move      nets left after the repair
         follows each repair
======== ================================================ ========================================

Moving cells out of the channels sends their nets through the channel
mouths, which global routing already fills to 88% on M6 (*Specification*,
"Macro row and channels"), and the timing-driven placement loses the places
it chose. None of these was taken.

Trials in the ECO
-----------------

The ECO's rounds ran on full-16's route stage with one change to
``flow/eco.tcl``: before its slew repair, each net that joins two channels as
above and meets the condition named gets a repeater (``BUFx4f``) 3 um below
the mouth of each channel it joins, one after the driver for the loads
outside the driver's channel and one in front of the loads in each other
channel. Each wire of such a net then runs along one channel or along the
south strip, where the estimate and the router agree, and the slew repair
sizes the repeaters.

======== ============================= ========== ================= ==================================
run      nets given repeaters          repeaters  first round       second round
======== ============================= ========== ================= ==================================
route-5e over the slew limit: 18       36         no slew miss, 0   +66.2 ps, hold +11.4 ps at FF,
                                                  markers, +31.6 ps one slew miss: a bank 1 register in
                                                                    channel 2, 184 um to channel 1,
                                                                    under the limit in the first round
route-5f also those routed over        107        router at 160     not reached
         150 um: 53                               markers after 12
                                                  iterations,
                                                  stopped
route-5g slew over 240 ps, three       64         0 markers after   no slew or capacitance miss, 0
         quarters of the limit: 32                52 iterations,    markers, 0 antennas, setup
                                                  +58.8 ps, 4 slew  +70.6 ps, hold +21.7 ps at SS and
                                                  misses on other   +12.0 ps at FF
                                                  nets
======== ============================= ========== ================= ==================================

Commit 5379aa8 takes route-5g. Its layout has 124,997 cells and fills 55.48%
of the core; the flow's drop is 2.06% on VDD and 2.05% on VSS at the default
toggle rate, and its power 150.0 mW, as on route-4g. The first ECO round's
router needed 52 iterations where route-4g's needed 8: the repeaters stand in
the channel mouths. Run full-17 builds this layout from a clean checkout and
signs it off.

Run full-16, the whole sign-off of commit a39be51 from a clean checkout,
passed ``lock``, ``size``, ``structure``, ``design``, ``equiv``, ``bench``
(16 of 16) and ``coverage``, and was stopped in ``mutants`` when route-5g
was taken, since its layout would have failed ``electrical`` on the twelve
nets above.

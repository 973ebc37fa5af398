cts-1: why the clock tree of final-8 has fewer buffers than release 1.1's
==========================================================================

The clock tree of ``clk`` on final-8 has 2,779 buffers against 4,105 on
release 1.1 (final-5), for the same 22,711 sinks and the same tree settings.
Between the two, the RTL gained the SRAM clock gates (commit fb7dafe) and the
layout scripts gained the placement screens over the band's edge strips and
the two ECO rounds (commit adbeeb9 and its parents). Run cts-1 built the
layout to the clock-tree stage from clean clones in four combinations, each
with its own build folder, and read the tree builder's summary in
``build/cts/cts.log``:

======================= ============= ======= ====== ========= ======= ============
RTL, layout scripts     clock buffers leaves  levels wire (um) skew    latency (ps)
======================= ============= ======= ====== ========= ======= ============
1.1 (3537364), 1.1      4,105         2,824   9-12   121,801   17.3 ps 345.2-362.5
1.1, 1.2 (7e39ff0)      3,100         2,274   9-12   125,070   19.7 ps 324.6-344.2
1.2 (7e39ff0), 1.1      3,098         2,176   10-12  126,945   18.2 ps 326.2-344.4
1.2, 1.2 (run full-10)  2,779         1,997   9-13   121,145   19.4 ps 341.7-361.1
======================= ============= ======= ====== ========= ======= ============

In all four the builder states the same leaf target, a slew of 32.6 ps at
the registers with at most 64 pins a leaf, and the same 54 ps kept back for
balancing. Either change alone takes about 1,000 buffers out of the tree,
and both together 1,326. Neither the clock gates nor the screens is the
cause on its own: the number of leaf clusters follows the placement of the
flops, which each change moves, and the tree of release 1.1 lay at the high
end. The counts are those of the clock-tree stage; the hold cells and the
repair that follow were not compared.

The first row has the buffer count, leaf count, wire, skew and latency of
the clock-tree stage log of run full-7, the record run of release 1.1, so
the build of 1.1 from its commit still reaches the same tree.

power-1: where the power of release 1.1 goes
============================================

Run power-1 is ``signoff run --only power`` on the layout of release 1.1
(commit 3537364, the layout of final-5, byte for byte that of full-7 and
release-1.1), with its own output folder. The tables in
`power-1/tables.rst <power-1/tables.rst>`_ are made from its instance table
and activity by ``flow/power_breakdown.py``, with the stage of each cell
taken from the stage databases of the same build (``make power-tables``
does both steps on a build of its own).

.. code-block:: text

   PASS  power        4 of 4 items passed, 1023 s
   power_mw=86.78 internal_power_mw=32.49 switching_power_mw=5.06 leakage_power_mw=3.24
   clock_power_mw=5.00 sequential_power_mw=5.04 combinational_power_mw=5.04 macro_power_mw=71.70

The instance table adds up to 40.78 mW. The command adds the 46 mW that the
specification gives the ten macros on top of that, which makes 86.78 mW.
The macro figure of 71.70 mW is therefore the fixed 46 mW plus 25.70 mW that
the macros' own Liberty gives them, and the standard cells draw only
15.07 mW (``cell_power_mw``).

Cause
-----

The macros' Liberty charges 1.345 pJ for each edge at the clock pin,
whether the macro is selected or not. Every macro is clocked in every
cycle, so the ten clock pins draw 24.27 mW, 60% of the instance table and
more than all standard cells together. The select input is high in 39 to
65% of the cycles of a bank macro and in 10% of those of a poison macro:

========================= ============= ============== ================
macro                     select high   clock pin      left if clocked
                                        power          only when
                                                       selected
========================= ============= ============== ================
``u_bank[0..7].u_ram``    39.4 to 64.6% 8 x 2.43 mW    8.92 mW
``u_poison.u_ram[0..1]``  10.0%         2 x 2.42 mW    0.48 mW
========================= ============= ============== ================

Clocking each macro through a clock gate enabled by its select would save
about 14.9 mW of the 24.27 mW. The rest of the table is small by comparison:

==================================== ========== =================================================
class                                total mW   note
==================================== ========== =================================================
flops                                4.99       23,400 scan flops, mostly clock pin energy
clock buffers and inverters          4.83       4,231 buffers of the trees, half of it wire
other logic                          3.07       56,637 cells
repair buffers                       1.77       11,127, of which 6,654 from placement repair
clock gates                          0.17       344 gates
hold cells                           0.20       15,126 cells
leakage of all standard cells        1.95       LVT 1.47 mW, SLVT 0.48 mW (6,187 cells, 5.6%)
==================================== ========== =================================================

Hold cells are a third of the cells added after synthesis and draw 0.20 mW.
Of their 15,126, 7,474 pad scan inputs whose launching flop hangs on
another leaf net of the tree than the capturing one, 4,067 pad data
inputs in the same situation, and 1,741 pad macro inputs, whose Liberty
asks for 50 ps of hold. The skew between leaf nets, not the paths, is
the cause of the first two groups. Ordering each chain by leaf net after
the tree is built would remove most of the first group, but it would
save under 0.06 mW, so it was not made for this release.

Leakage at SS is 1.95 mW for the standard cells. Moving cells with setup
to spare from LVT to RVT would save at most about 1.3 mW, a tenth of what
the macro clocks give, and brings a third cell set into every step of the
flow and of sign-off. It was not made for this release.

The clock gates pass between 0 and 78% of the edges (tables
"Clock gates" and "Flops behind no clock gate"). The 1,319 flops behind no
gate are control and state registers that load in most cycles (valid
bits, counters, pointers, the tracker's per-entry state), and the 46
``ring_out_data`` flops, which shift at every ring clock.

Decision: the macro clocks are gated by their select (run power-2). The
other classes stay as they are in this release.

final-7: the SRAM clock gates with edge screens and two ECO rounds
==================================================================

Run final-7 built the layout from synthesis with the SRAM clock gates of
commit fb7dafe and the scripts of commit c93bcb0: the placement screens of
50% over the band's edge strips (commit 497aa0a), input ports repaired
against -12 ps of hold at the route stage and the ECO, and the ECO in two
rounds that repair only what misses its target (commit 35c61e5).

=========================== ============== ============== ==============
stage                       final-5        final-6        final-7
=========================== ============== ============== ==============
synthesized cells           81,327         82,117         82,117
setup after the trees       +60.7 ps       +43.8 ps       +46.7 ps
global routing, tightest    118%           126%           118%
die above 100%              8.3%           10.5%          5.7%
global route wire           1,453,306 um   1,517,252 um   1,509,716 um
detailed routing            8 min          35 min         10 min
setup after routing         +48.1 ps       +22.9 ps       -9.5 ps
hold at FF after routing    +4.0 ps        +4.5 ps        +7.8 ps
ECO                         one round      8 shorts left  two rounds
setup after the ECO, SS     +67.5 ps                      +70.0 ps
hold after the ECO, FF      +15.1 ps                      +15.2 ps
router markers              0                             0
slew violations             0                             1
cells                       110,865                       114,996
=========================== ============== ============== ==============

The route stage ended at -9.5 ps on one path, from bank 2's poison buffer
count across the band to the poison queue's gather register, whose wires
took the band's crowded M6. The first ECO round resized 15 cells and added
4,269 hold cells, which gave +70.4 ps of setup, but its rerouted nets left
hold at FF at +5.4 ps. The second round added 3,104 hold cells and brought
hold to +15.2 ps with setup at +70.0 ps:

.. code-block:: text

   eco: setup under 66.0 ps in 1 scenes, hold under 12.0 ps in 2, 69 slew and capacitance violations
   eco: wires of 142 nets taken up
   eco: setup under 66.0 ps in 0 scenes, hold under 12.0 ps in 2, 2 slew and capacitance violations
   eco: wires of 16 nets taken up

The layout holds 18,371 hold cells: 6,682 from the clock-tree stage, 4,316
from the route stage and 7,373 from the two ECO rounds, against 15,126 on
final-5. One slew violation is left in the flow's timing, 339.7 ps against
320 ps at the input of ``load_slew34169``. Its net runs 40 um from channel 1
to channel 2 over banks 3 and 4, and the router took it round the macros'
M5 and M6 straps (41.7 fF of wire), so no buffer can be placed along it.

After the clock-tree stage, with placement parasitics:

============ ======= ================ =============== =========== ==================
clock        corner  insertion (ps)   range (ps)      skew (ps)   port registers
============ ======= ================ =============== =========== ==================
``clk``      SS      340.9            332.7 to 354.6  21.9        10.9
``clk``      FF      202.3            192.6 to 215.9  23.3        7.4
``ring_clk`` SS      170.2            168.8 to 172.6  3.8         2.3
``ring_clk`` FF      99.9             98.4 to 102.2   3.8         2.3
============ ======= ================ =============== =========== ==================

The SRAM clock pins lie within 12.9 ps of the register mean at SS, each now
behind its own clock gate.

Power
-----

``signoff run --only timing,electrical,power,ir`` on this layout (its own
output folder) gave 71.34 mW at SS with the workload's activity: 25.34 mW
of instances and the macros' fixed 46 mW. Its timing passed (setup +80.0 ps
at SS, hold +11.3 ps at FF), but the electrical check failed one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2210 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[4]
   PASS  slack        36 of 36 items passed, 2217 s

The route stage's repair had removed the buffer behind ``ring_in_data[4]``,
and the ECO's hold repair had then put a hold cell on one of its loads,
leaving the port on an AND2 as well. Run final-8 mends it. The slew
violation that the flow reads at ``load_slew34169`` was within its limit
with sign-off's parasitics. The tables by unit, class,
flavour, stage and hold pin are in
`final-7/power-tables.rst <final-7/power-tables.rst>`_.

================================ ============== ==============
class                            final-5 (mW)   final-7 (mW)
================================ ============== ==============
macros' Liberty                  25.71          10.97
flops                            5.04           4.97
clock buffers and inverters      4.83           4.15
other logic                      3.07           2.98
repair buffers                   1.77           1.88
clock gates                      0.17           0.18
hold cells                       0.20           0.22
all instances                    40.78          25.34
================================ ============== ==============

The clock trees hold 2,886 buffers against 4,231 on final-5 and draw
0.68 mW less. Why the tree builder needed fewer buffers on this netlist was
not examined.

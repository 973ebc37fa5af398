final-8: a buffer behind every input port
==========================================

Run final-8 ran the ECO of commit adbeeb9 on the routed layout of run
final-7, in its two rounds. Before its repairs the first round now inserts a
BUFx2 behind each input port whose net reaches a cell that is no buffer, and
counts such ports with its electrical violations:

.. code-block:: text

   eco: setup under 66.0 ps in 1 scenes, hold under 12.0 ps in 2, 70 slew, capacitance and port buffer violations
   eco: wires of 143 nets taken up
   eco: setup under 66.0 ps in 0 scenes, hold under 12.0 ps in 0, 1 slew, capacitance and port buffer violations
   eco: wires of 5 nets taken up

=========================== ============== ==============
after the ECO               final-7        final-8
=========================== ============== ==============
setup at SS, func           +70.0 ps       +70.4 ps
setup at FF, func           +268.2 ps      +264.8 ps
hold at SS                  +35.6 ps       +28.2 ps
hold at FF, both modes      +15.2 ps       +15.2 ps
setup at SS, shift          +653.1 ps      +653.8 ps
hold cells, ECO             7,373          4,269
cells                       114,996        111,890
utilization                 51.64%         51.33%
router markers              0              0
slew violations (flow)      1              1
drop, default toggle rate   1.56%, 1.57%   1.56%, 1.56%
input ports on logic        1              0
=========================== ============== ==============

With the port buffered, the first round's hold held at +15.2 ps after its
nets were rerouted, so the second round added no hold cell. The layout holds
15,267 hold cells, 6,682 from the clock-tree stage, 4,316 from the route
stage and 4,269 from the ECO, against 15,126 on final-5. The one slew
violation in the flow's timing is that of final-7, on the net that the
router took round banks 3 and 4.

Run full-10 rebuilt this layout byte for byte in a whole sign-off, which
passed. Its power tables by unit, class, flavour, stage, hold pin, clock gate
and macro are in `full-10/power-tables.rst <full-10/power-tables.rst>`_.

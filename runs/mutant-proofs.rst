proof-1: mutants that no port shows
===================================

Run mut-3 ran the sign-off's mutant check on the bench with the new
sub-cases of ``c2_ungranted`` (``signoff run signoff/prs_slice.toml --only
mutants``, three threads, 436 s). The draw is the same as in run mut-2. Four
of its seven survivors are now caught, all by ``c2_ungranted``.

========================= =========== ===========
mutants caught            run mut-2   run mut-3
========================= =========== ===========
over all modules (of 30)  27          29
in control logic (of 20)  16          18
========================= =========== ===========

The three that survive were believed to change no port. ``make
mutant-proofs`` proves each one equal to the RTL, and ``make
mutant-proofs-fault`` checks that both ways of proving find a mutant that
the bench catches. Each mutant is the RTL with one line changed, as the
mutant list of the tests gives it, and each proof runs on a unit that holds
the changed line: a module with its parameters, or the slice with the
blocks that play no part cut out, whose pins are then compared as ports.
The slice was cut to the banks (without their update function and walker),
the ring crossing, the ring node and the reset controller. A cut that left
the banks out let a bank report a done it was never armed for, and the
mutants of the ring crossing then did show.

=========== ============================ =================== ============================
sign-off    change                       unit                result
mutant
=========== ============================ =================== ============================
95          reset value of               ``bank_pipe``,      equal, by the equivalence
            ``pbuf_room2`` set to 1 in   ``BANK`` = 6        checker, 4 s
            bank 6
97          ``core_inject_req`` set, not the slice, 9 blocks equal, by induction over the
            cleared, at the bank's done  cut out             paired registers, 93 s
11          ``core_inject_req`` set in   the slice, 9 blocks equal, by induction over the
            every cycle that the request cut out             paired registers, 100 s
            is up
fault       ``response_valid`` of bank 4 ``bank_pipe``,      not equal at
            held high, as mutant 25      ``BANK`` = 4        ``response_valid``, 1 s
fault       the same                     the slice, 9 blocks not equal in the first cycle,
                                         cut out             112 s
=========== ============================ =================== ============================

The equivalence checker ended undecided on the whole slice for mutant 95
and on the cut slice for mutant 97, since the two designs keep different
state there that no pairing of registers relates. Its proof of 95 runs on
the bank alone. Mutants 97 and 11 are proved with the open tools instead:
the registers and ports of both designs are paired by name, the ring
crossing's ``core_inject_req`` and the reset controller's ``inject_served``
aside, and an induction over four cycles proves every pair but the eight arm
bits of the reset controller. A bounded check compares every pair in the
first four cycles, and an unbounded one proves the arm bits on the model in
which the other pairs are merged. The lines that the targets printed:

.. code-block:: text

   mutant proof room2_reset: equivalent, unit bank_pipe BANK=6, 0 blocks cut out, 4 s
   mutant proof inject_fall: equivalent, unit prs_slice, 9 blocks cut out, 8 pairs left after the induction, 93 s
   mutant proof inject_held: equivalent, unit prs_slice, 9 blocks cut out, 8 pairs left after the induction, 100 s
   mutant proof response_stuck: not equivalent, unit bank_pipe BANK=4, 0 blocks cut out, 1 s
   mutant proof response_stuck_slice: not equivalent, unit prs_slice, 9 blocks cut out, 1 pairs left after the induction, 112 s
   mutant proofs fault: response_stuck is found different, as it must be
   mutant proofs fault: response_stuck_slice is found different, as it must be

The flag ``pbuf_room2`` is written again in the first cycle after reset, and
it is read only when the update stage retires a lookup with two poison
records, which no lookup does in that cycle. The ring crossing's
``core_inject_req`` may stay high after the bank's write is done until the
ring side lowers its request, because the reset controller's
``inject_served`` stays set as long and holds every bank's arm low. Both are
listed as redundant logic in *Design review*, section *Redundant logic*.
Without the two registers left out of the pairing, the same induction
finds ``core_inject_req`` different 17 cycles after the zero start, as it
must.

Not checked: the proof of 95 starts from a reset, and those of 97 and 11
from every register at zero with every input free, resets included, so a
power-up that leaves registers without reset at other values is not
covered for them. The ring clock is taken as a clock of its own beside
``clk``, with its registers enabled by a free input in the open tools'
models, and crossings are left to the sign-off. The proof of 95 holds for
bank 6, where the mutant lies, and the other banks differ only in ``BANK``.

proof-2: the same proofs on the RTL with the SRAM clock gates
--------------------------------------------------------------

The RTL of commit fb7dafe clocks each SRAM through a clock gate and passes
``scan_en`` through the slice, the poison queue and the SRAM wrappers. The
survivors of runs full-7 and full-8 (12, 95 and 97 in the sign-off's draw)
lie in the lines that the changes ``room2_reset``, ``inject_fall`` and
``inject_held`` of the tests' mutant list model, as in proof-1, and none of
those lines changed. ``make mutant-proofs mutant-proofs-fault``
ran again on commit c401470, whose RTL is that of fb7dafe, with a build
folder of its own (6.1 minutes). Every proof and both faults give the
verdicts of proof-1:

.. code-block:: text

   mutant proof room2_reset: equivalent, unit bank_pipe BANK=6, 0 blocks cut out, 4 s
   mutant proof inject_fall: equivalent, unit prs_slice, 9 blocks cut out, 8 pairs left after the induction, 128 s
   mutant proof inject_held: equivalent, unit prs_slice, 9 blocks cut out, 8 pairs left after the induction, 113 s
   mutant proof response_stuck: not equivalent, unit bank_pipe BANK=4, 0 blocks cut out, 1 s
   mutant proof response_stuck_slice: not equivalent, unit prs_slice, 9 blocks cut out, 1 pairs left after the induction, 114 s
   mutant proofs fault: response_stuck is found different, as it must be
   mutant proofs fault: response_stuck_slice is found different, as it must be

The SRAM wrappers and the poison queue are among the blocks that the slice
proofs cut out, so the clock gates themselves play no part in them.

Later finding: the sign-off's mutant 95 is not the change ``room2_reset``
that these proofs model. It holds ``pbuf_room2`` at its reset value outside
reset, which is a fault of the bank, and run mut-10 found it caught by
``d8_grant_rotation`` (record *bench-14*). The proof of ``room2_reset``
stands for that change alone.

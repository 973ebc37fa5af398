full-4: whole build from a clean clone, and the sign-off verdict
================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 2b40a7e (the port priorities of R7, before R8) with an empty build
folder. It built the layout (run final-3) to GDS and the hand-off views in
about 10 minutes. The project's own checks passed, each fault run failing as
it must, until the hand-off read-back check, which failed in all six views on
one arc and stopped make before the sign-off command:

.. code-block:: text

   FAIL inputs/func_ss: 452 arcs at zero slew and 10 fF against the routed timing,
        largest difference 5.76 ps (rstc_req_valid setup, 94.74 against 88.98 ps), 1 over 2 ps
   handoff: 85 passed, 6 failed (151 s)

The model writer overstated the setup of ``rstc_req_valid`` by 13.5 ps on
the rising edge. The input reaches one gate (AO32) on two pins, once through
an inverter, and the writer charged far more for the two inputs switching
together than the block's own timing does. The views now write the setup
and hold of every input that reaches a gate on two pins from the block's own
timing (commit cf6116b). On the same layout the read-back check then passed
91 of 91 items and its fault run caught 13 of 13 damaged views, and on the
layout of final-4 it passed 91 of 91.

The sign-off command was then run by hand on the build of the same clone,
``signoff run signoff/prs_slice.toml -j 10 --record``, and took 89 minutes.
Its lines are in ``full-4/verdict.txt``:

.. code-block:: text

   SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ========= ============================================================
check        result    figures
============ ========= ============================================================
size         pass      81,250 synthesized, 81,093 logic cells against 96,000 locked
bench        pass      16 of 16, the 12 runs of the sign-off's bench
coverage     pass      lines 99.9%, branches 99.5%
mutants      pass      26 of 30 and 16 of 20 caught
gatesim      pass      24 of 24
equiv, rtl   pass      6 of 6 and 7 of 7
lvs          pass      SRAMs as black boxes with their LEF pins
drc          pass      0 judged markers in 126 of 630 windows
slack        pass      setup +112.2 ps at SS, hold +9.3 ps at FF, 36 of 36
clocks       pass      port skew 9.5 ps at SS against 55.6 ps
ir           pass      1.61% on VDD and 1.66% on VSS of 0.63 V
power        pass      85.1 mW with the workload's activity
routing      pass      6 of 6
goals        pass      2,000 flits per 1,000 cycles, walk 1,226 cycles,
                       latency 7 cycles, die 59,980 um2
============ ========= ============================================================

The run wrote ``runs/signoff.csv``. Two things keep this from being the
sign-off of the landed tree. ``make signoff`` itself stopped at the hand-off
check, so the verdict comes from the command run by hand on the same build.
And the RTL changed after it (R8, commit 751ba0a), so the layout that is
signed off here is final-3 and not final-4. No whole run has been made on
final-4.

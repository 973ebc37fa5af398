full-9: whole sign-off of final-8, stopped with its machine
===========================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit c9aa67a with an empty build folder. Make built the layout of run
final-8 byte for byte: the GDS (SHA-256 ``3c3332c205c1e856``) and the DEF
(``9e057d7cdb76cd68``) were equal to those of final-8. The hand-off views
were written and the project's own checks passed, each with its fault run,
the hand-off read-back with 91 of 91 items among them. Its hold margins
under the port budgets were those of final-8: 32.57 ps at the request 0
inputs at FF, and 28.94 ps at the smallest response 0 output.

The sign-off command had passed 19 checks when the machine was shut down:
lock, size, design, structure, bench (16 of 16), placement, coverage, equiv,
crossings, lvs, gatesim (24 of 24), grid, rtl, mutants, drc, power, macros
and ir. The checks electrical, parasitics, slack, corners, exceptions,
clocks, constrained, sdc, routing, goals and record had not run, so the run
has no verdict and wrote no ``runs/signoff.csv``. The build folder went with
the machine. Run full-10 repeated the run on commit 7ce8ce6.

The pictures ``layout.png``, ``ir_vdd.png`` and ``ir_vss.png`` were drawn from
this run's layout before the machine stopped.

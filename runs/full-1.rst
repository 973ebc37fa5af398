full-1: first whole sign-off run
================================

The whole sign-off, ``signoff run signoff/prs_slice.toml``, ran on the layout
of run final-1 with the configuration of commit 09c75f1, on eight threads. It
reported 22 checks in 3,314 s, found three others not applicable (``rebuilt``,
``frozen``, ``antenna``) and ended after the ``ir`` check without a verdict
line. The checks ``routing``, ``clocks``, ``levels``, ``goals``, ``faults``,
``record``, ``sdc``, ``constrained`` and ``exceptions`` gave no result. Four
checks failed. The verdict lines are kept in ``full-1/verdict.txt``.

============ ========= ============================================================
check        result    figures
============ ========= ============================================================
lock         pass      2 of 2
size         pass      2 of 2, judged against the locked cell count
structure    pass      6 of 6
design       pass      14 of 14
bench        pass      16 of 16
coverage     pass      3 of 3
equiv        pass      6 of 6, with ``scan_en`` = 0 and the scan outputs left out
crossings    fail      1 of 2, 383 crossings with no ``[[crossing]]`` entry
rtl          pass      6 of 6
gatesim      pass      24 of 24
mutants      pass      2 of 2, five survivors (see run ci-1)
placement    pass      4 of 4
grid         pass      7 of 7
lvs          fail      5 of 7, 89,438 of 90,186 nets open
power        pass      4 of 4
drc          fail      2 of 19, wires missing from the GDS and rule markers on it
macros       pass      11 of 11
electrical   fail      7 of 13, 76 scan enable pins over the slew limit at SS
parasitics   pass      3 of 3
slack        pass      36 of 36, setup +89.2 ps at SS, hold +3.8 ps at FF
corners      pass      11 of 11
ir           pass      2 of 2, 1.57% on VDD and 1.64% on VSS at 83.1 mW
============ ========= ============================================================

The slack and drop figures come from the command's own reports of this run.
The drop is taken with the switching activity of the ``workload`` run, so it
lies below the flow's estimate of 2.33% at 121 mW. Paths through the SRAMs and
the SRAM power rest on their typical view, so these figures are estimates
there.

Crossings
---------

The configuration had no ``[[crossing]]`` entries, so every path between the
clocks and from the two asynchronous resets was reported:

.. code-block:: text

   fail unlisted/func: 383 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
     u_sync_ring.first (ring_clk), rst_n (asynchronous) to u_sync_core.first (clk) [...]

Commit dfeacbf lists the two reset synchronizers, the seven handshake
synchronizers and the three held-data crossings of ``ring_cdc``.

LVS and DRC
-----------

The GDS merge named the derived technology LEF by a path relative to the
project, which the reader resolves from the DEF's folder. It found no LEF, and
dropped every wire and via of the routed design with warnings only:

.. code-block:: text

   fail gds/wires: 2437199 wires, vias or pins of the database are missing from the GDS
   fail opens: 89438 of 90186 nets open: clk (clkbuf_0_clk/A on M1 at 169.425 6.130 um does
     not reach port clk) [...]

Commit dfeacbf gives the merge absolute LEF paths. The DRC rule markers, for
example 18,124 of the M2 minimum area rule, lie on a GDS without its routing
and were not judged on a whole one. The DRC deck ran on 116 of the die's 578
windows.

Electrical
----------

The slew at 76 pins exceeded the 320 ps limit at SS, up to 601 ps at the scan
enable pins of bank 6:

.. code-block:: text

   fail slew/func/SS: 76 pins over; worst u_bank[6].u_pipe.parity_event[0]$_DFF_P_/SE 0.6013 ns
     (at most 0.32)

The flow's own check reported no slew violation, because case analysis holds
``scan_en`` constant in both modes and the timer then does not judge its
nets. Commit f9fcbb5 lifts the case analysis while the ECO stage counts and
repairs slew.

Rerun
-----

The failed checks, and those without a result, are run again on the layout
rebuilt with commits dfeacbf and f9fcbb5, and their figures are entered here.

============ ================== ======================== ============
check        full-1             fix                      rerun
============ ================== ======================== ============
crossings    1 of 2             dfeacbf                  not yet run
lvs          5 of 7             dfeacbf                  not yet run
drc          2 of 19            dfeacbf                  not yet run
electrical   7 of 13            f9fcbb5                  not yet run
nine others  no result          none                     not yet run
verdict      none               none                     not yet run
============ ================== ======================== ============

The block is signed off only when one whole run gives SIGNOFF PASS.

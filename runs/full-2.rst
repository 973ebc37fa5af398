full-2: second whole sign-off run
=================================

The whole sign-off ran again on the layout after the ECO stage of commit
f9fcbb5 (scan enable slew), with the GDS merged by the corrected script and
the crossings listed (commit dfeacbf), on eight threads. It started at 02:59
and had reported 26 checks when the project landed, 3,812 s in. The timing
audits behind ``sdc``, ``constrained``, ``exceptions`` and ``clocks``, and the
checks ``routing``, ``goals``, ``levels``, ``faults`` and ``record``, had not
reported by then, so the run gave no verdict and is not a
sign-off. The verdict lines it printed are kept in ``full-2/verdict.txt``.

============ ========= ============================================================
check        result    figures
============ ========= ============================================================
lock         pass      2 of 2
size         pass      2 of 2, judged against the locked cell count
structure    pass      6 of 6
design       pass      14 of 14
bench        pass      16 of 16
coverage     pass      3 of 3, 99.7% of lines and 99.2% of branches
equiv        pass      6 of 6, with ``scan_en`` = 0 and the scan outputs left out
placement    pass      4 of 4
crossings    pass      8 of 8
rtl          pass      6 of 6
lvs          pass      7 of 7, traced to the cells' pins (the kit has no LVS deck)
gatesim      pass      24 of 24
mutants      pass      2 of 2, 29 of 30 and 19 of 20 caught
grid         pass      7 of 7
drc          fail      3 of 4, rule M4.S.2, 156 markers in the sampled windows
power        pass      4 of 4
macros       pass      11 of 11
electrical   pass      13 of 13
parasitics   pass      3 of 3
slack        pass      36 of 36
corners      pass      11 of 11
ir           pass      2 of 2, 1.57% on VDD and 1.64% on VSS
============ ========= ============================================================

Slack from the command's own reports, in ps:

====== ====== ======== ======
mode   corner setup    hold
====== ====== ======== ======
func   SS     +89.4    +15.9
func   TT     +260.3   +11.8
func   FF     +327.2   +5.0
shift  SS     +820.2   +15.9
shift  TT     +875.0   +11.8
shift  FF     +904.7   +5.0
====== ====== ======== ======

The static drop at the workload's power was 9.9 mV on VDD and 10.3 mV on VSS,
1.57% and 1.64% of 0.63 V. Paths through the SRAMs and the SRAM power rest on
their typical view, so these figures are estimates there.

Against run full-1
------------------

============ ============================== ==============================
check        full-1                         full-2
============ ============================== ==============================
crossings    fail, 383 crossings unlisted   pass, 8 of 8
lvs          fail, 89,438 of 90,186 open    pass, 7 of 7
drc          fail, GDS without wires        fail, 156 M4.S.2 markers
electrical   fail, 76 pins over slew        pass, 13 of 13
mutants      5 survivors                    2 survivors
============ ============================== ==============================

DRC
---

.. code-block:: text

   fail rule/M4.S.2: 156 of 'Min. horizontal spacing between M4 : 40nm' at
     (217.13, 88.00) in prs_slice, (217.10, 88.00) in prs_slice [...]; stock blocks have none

Every marker lies on a pin edge of an SRAM: x = 47, 115, 183 and 251 um are
the east edges of banks 0, 2, 4 and 6, x = 81 and 217 um the west edges of
banks 1 and 5, and x = 319 um the east edge of the poison SRAMs. Each is a
24 nm gap between an M4 wire end and the macro's M4 shapes, which the
technology LEF that the router follows allows and the kit's deck does not.
The fix is left open in ``signoff/pending``: an M4 keep-out along each pin
edge outside the pins, or pin access that leaves the edge on the pin's own
track.

Mutants
-------

The two survivors change ``u_ring_cdc.core_inject_req`` so that it stays set
after the inject is done, until the ring side drops its request. The bank's
own one-shot flag (``inject_used``) keeps a second way from taking the
inverted parity meanwhile, so no sequence at the ports has shown a
difference. They are listed as survivors, not as proved.

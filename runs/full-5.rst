full-5: whole build of the landed tree, stopped by the hand-off fault run
==========================================================================

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit a7699c6 with an empty build folder. The layout came out identical
to run final-4: the views written from it match those of final-4 byte for
byte (netlist, SPEF, abstract and timing models). The floorplan, GDS, scan
and four-state reset checks passed, each with its fault run, and the hand-off
read-back check passed 91 of 91 items. Make then stopped in the read-back
check's fault run, before the sign-off command:

.. code-block:: text

   handoff fault: scale-arc rstc_req_valid 1.1 in build/handoff_work/fault/liberty_input/views/prs_slice_shift_ss.lib
   handoff: 8 passed, 0 failed (4 s)
   handoff fault liberty_input: the check did not fail on inputs/shift_ss

The damage was too small to be seen. In the shift view at SS the setup of
``rstc_req_valid`` is -10.04 ps, so lengthening it by 10% moved it by 1.0 ps,
under the check's 2 ps tolerance. On the layout of run full-4 (final-3), where
this fault was written and caught, the setup was large enough for 10% to show. The fault now
adds a fixed 10 ps to the arc's values (commits 52ad53b and fee9acb), and on
the same layout the check fails as it must:

.. code-block:: text

   FAIL inputs/shift_ss: 456 arcs at zero slew and 10 fF against the routed timing,
        largest difference 10.00 ps (rstc_req_valid setup, -0.04 against -10.04 ps), 1 over 2 ps

The whole fault run then caught 13 of 13 damaged views on that layout (run
hofault-1). The next whole run, full-6, starts from a clean clone again.

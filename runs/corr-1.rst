corr-1: why sign-off and the flow read different slacks
=======================================================

On final-5 sign-off read setup at SS 15.7 ps better than the flow's ECO
stage, and hold at FF 4.6 ps worse. On final-4 it had read setup 4.2 ps
worse. Run corr-1 took the layout of release 1.1 (final-5) apart to find the
difference. Every step below reads the same layout and the same constraints.

============================================ ============== =============
timing of final-5, func mode                 setup SS (ps)  hold FF (ps)
============================================ ============== =============
flow timer, flow parasitics (ECO stage)      +67.5          +15.1
flow timer, sign-off's SS parasitics         +83.3          +11.4
sign-off (run full-7)                        +83.2          +10.5
============================================ ============== =============

The flow's timer given sign-off's parasitics reads setup within 0.1 ps of
sign-off, so the derates, the SRAM derate, clock propagation and the port
budgets are read alike, and the difference lies in the parasitics. Sign-off
extracts with the machine's own OpenROAD build (release 26Q2), the flow with
the router's build. Both use the kit's one set of extraction rules, and both
set the via resistances of the kit. Extracting the DEF of final-5 afresh
with each build gave the capacitance of the matching SPEF file on all
112,357 nets, within 0.1 aF, so neither the layout export nor the
extraction settings make the difference:

======================================== ========== ========== =========
net                                      router's   sign-off's ratio
                                         build, fF  build, fF
======================================== ========== ========== =========
``clknet_0_clk`` (tree root)             8.62       5.47       0.63
``clknet_1_0_0_clk``                     17.43      16.49      0.95
``clknet_leaf_0_clk``                    19.04      13.86      0.73
``net1``                                 5.20       4.37       0.84
all 112,357 nets                         241.6 pF   202.9 pF   0.84
the 4,231 clock nets                                           0.86
======================================== ========== ========== =========

Per net the ratio is 0.74 at the tenth percentile, 0.85 at the median and
0.91 at the ninetieth, so the router's build reads about a fifth more
capacitance. Most paths are therefore faster at sign-off, which gives
the better setup and the worse hold. Because the share varies from net to
net, a path whose capture clock loses more capacitance than its launch
clock and data can read worse at sign-off, as on final-4. That layout was
not rebuilt for this run.

Margins of the ECO, set from this
---------------------------------

- Setup is repaired whenever it is under 66 ps in the flow. Sign-off has
  read setup up to 4.2 ps worse than the flow, and must keep at least 50 ps
  at SS, so 66 ps keeps about 12 ps above that.
- Hold is repaired whenever it is under 12 ps in the flow, up to 15 ps.
  Sign-off has read hold at FF 3.7 to 4.6 ps worse, which leaves it about
  10.4 ps, above the 9 ps that the block keeps for flat timing.
- Input ports are repaired against a minimum external delay of -12 ps. The
  hand-off model of final-5 read hold at the request 0 inputs 14.4 ps
  worse than the block's own timing (5.9 ps against 20.3 ps at FF), and
  the top may lose 6 ps more to flat timing, so the block's own input hold
  is kept at 27 ps or more.

Not done: the ECO still times with the router's parasitics. Timing it with
sign-off's extraction would remove the difference, but it would add a
second extractor to the flow.

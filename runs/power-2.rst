power-2: the SRAM clock gates
=============================

Run power-2 is ``signoff run --only power,ir`` on the routed layout of run
final-6 (commit fb7dafe, the route stage's DEF and netlist, before its ECO,
which did not close). It judges the SRAM clock gates of commit fb7dafe on
their own, against run power-1 on release 1.1.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1755 s
   power_mw=71.31 clock_power_mw=4.60 sequential_power_mw=5.01 combinational_power_mw=4.74
   macro_power_mw=56.96 leakage_power_mw=3.03 ir_drop_pct=1.13 ir_drop_mv=7.13

The instance table adds up to 25.31 mW, against 40.78 mW, so with the
macros' fixed 46 mW the workload draws 71.3 mW at SS, against 86.8 mW.

========================= ============= ============= =========================
macro                     power-1 (mW)  power-2 (mW)  select high, both runs
========================= ============= ============= =========================
``u_bank[0].u_ram``       2.571         1.703         64.6%
``u_bank[1].u_ram``       2.579         1.163         42.3%
``u_bank[2].u_ram``       2.573         1.090         39.4%
``u_bank[3].u_ram``       2.573         1.169         42.6%
``u_bank[4].u_ram``       2.575         1.659         62.7%
``u_bank[5].u_ram``       2.575         1.175         42.8%
``u_bank[6].u_ram``       2.576         1.097         39.6%
``u_bank[7].u_ram``       2.573         1.157         42.1%
``u_poison.u_ram[0]``     2.554         0.375         10.0%
``u_poison.u_ram[1]``     2.556         0.376         10.0%
all ten                   25.705        10.965
========================= ============= ============= =========================

Each macro's power now follows its select: the clock pin is charged in the
cycles that read or write, and the leakage of 0.129 mW a macro stays. The
bench figures are those of the RTL before the gates (lookup latency 7,
2,000 requests per 1,000 cycles, walk 1,226 cycles, one-bank walk 8,582
cycles).

================================ ============= =============
class                            power-1 (mW)  power-2 (mW)
================================ ============= =============
macros                           25.71         10.97
flops                            5.04          5.01
clock buffers (``clkbuf*``)      4.83          4.42
other logic                      3.07          2.89
repair buffers                   1.77          1.68
clock gates                      0.17          0.18
hold cells                       0.20          0.16
all instances                    40.78         25.31
================================ ============= =============

With less current in the macros the worst static drop at the workload's
power fell to 1.13% (7.13 mV), against 1.31% on release 1.1. The standard
cells are about where they were: the netlist is a new synthesis, and
power-2 is taken before the ECO's hold cells.

The timing and size of the two layouts at the route stage, before their
ECO, in the flow's own timing:

============================== ============== ==============
route stage                    final-5        final-6
============================== ============== ==============
setup at SS                    +48.1 ps       +22.9 ps
hold at FF                     +4.0 ps        +4.5 ps
global route wire              1,453,306 um   1,517,252 um
cells                          106,560        107,917
============================== ============== ==============

Final-6 did not close at its ECO (run final-6), and the layout that keeps
the gates is final-7.


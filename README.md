# Birjand-PRS directory slice

`prs_slice` is one of the sixteen directory slices of a mainframe node
controller, together with its partition-reset scrubber. It keeps the
directory of its share of memory in eight SRAM banks, serves coherent requests
on two request ports and two response ports, and removes a domain's agents
from the directory when the domain is reset, reporting lost modified lines as
poison writes. It is built in the ASAP7 PDK at 900 MHz on a metal stack cut to
M1 to M7, and it is not signed off yet.

![prs_slice layout, not yet recorded](runs/layout.png)

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 900 MHz (1.111 ns), slack at least 0 | not yet measured | | |
| hold at SS and FF | slack at least 0 | not yet measured | | |
| ring clock | 100 MHz (10 ns) | not yet measured | | |
| throughput, `workload` run | at least 2,000 request flits per 1,000 cycles | not yet measured | | |
| walk time, `workload` run | at most 1,600 cycles | not yet measured | | |
| lookup latency, `latency` run | at most 8 cycles | not yet measured | | |
| static IR drop at SS | at most 3% per rail | not yet measured | | |
| utilization at the floorplan | 47%, outline about 2:1 | not yet measured | | |
| SLVT share | at most 35% of instances | not yet measured | | |
| shapes on M8, M9 and the reserved M7 band | none | not yet measured | | |
| standard-cell instances | about 48,000 | not yet measured | | |
| sign-off verdict | SIGNOFF PASS | not yet measured | | |

Every measured figure comes from a run recorded in `runs/`.

## Building

| command | what it does |
|---|---|
| `make bench` | every testbench run on the RTL, each selected with `+test=NAME` |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth` | synthesis of the RTL into a netlist under `build/` |
| `make place` | floorplan, power grid and placement up to the placed database |
| `make signoff` | a clean rebuild of every stage to GDS, then the sign-off command |

CI runs `.ci/run`. Build outputs go to `build/`, which is not committed.

## Continuous integration

The test command is `.ci/run`. It installs GNU make, Tcl and the shell
utilities that the makefiles call from Debian's packages where they are
missing, and then runs `make ci` with a fresh `HOME`, the system's `PATH`, and
`FLOW_HOME` and `PDK_ROOT` (by default `/opt/orfs/flow` and `/opt/pdk`). The
steps run in the order of the table, and the first one that fails stops the
run. `make ci-STEP` runs one step alone, and `make ci BUILD=FOLDER` builds in
another folder.

| step | command | fails on |
|---|---|---|
| `function` | `signoff run signoff/prs_slice.toml --only lock,design,bench,mutants` | a FAIL or ERROR verdict, such as a changed locked file, a failing bench run or too few mutants caught |
| `flow` | `make tech synth floorplan pdn place` | a stage that stops with an error |
| `gate` | `make place-gate check-place-gate-fault` | an item of the placement gate, or a damaged input that the gate passes |
| `floorplan` | `make check-floorplan check-floorplan-fault` | an item of the floorplan check, or a damaged layout that the check passes |
| `equiv` | `make equiv NETLIST=build/place/prs_slice.v` | any result of the equivalence check other than a proof |
| `early` | `signoff run signoff/prs_slice.toml --early build/place/prs_slice.def` | a FAIL or ERROR verdict on the constraints of both modes or on the taps |

A check that `signoff/pending` lists leaves the sign-off verdict OPEN or
PARTIAL, and the step passes. The sign-off runs write to
`build/signoff/ci-function` and `build/signoff/ci-early`, and the gate to
`build/ci_gate`. A run from an empty build folder takes about 21 minutes on
four threads, most of them in the mutants and the early sign-off.

The placement gate, `flow/checks/place_gate.tcl`, reads the placed database,
reads `constraints/func.sdc` and `constraints/shift.sdc` again, each in its own
mode, and fails on:

- a warning of the timer while the constraints are read, such as a port, pin,
  cell, net or clock that is not found, or an exception with an empty list
- an input without an input delay, an output without an output delay, or an
  unconstrained endpoint in either mode, where an asynchronous reset input
  counts as constrained when a `set_max_delay` bounds its paths
- a fault that `check_placement` reports
- a macro that is not placed, lies outside the core, is off the manufacturing
  grid or the site columns of the rows, or overlaps another macro
- a supply pin of any instance that is not on VDD or VSS, or a shape of VDD or
  VSS that `check_power_grid` finds unconnected

`check-place-gate-fault` runs the gate on damaged copies of its inputs. These
are an SDC line naming a port that does not exist, an input and an output left
without a delay, a macro moved onto another, out of the core and off the site
columns, and a cell with its VDD pin disconnected. It fails unless the gate
fails on the item that each copy breaks.

## Tools

- `signoff`, the project's sign-off command. Only a run that ends in
  SIGNOFF PASS is signed off.
- The EDA tools for synthesis, placement and routing, simulation and
  equivalence, with their versions and the step each one runs, are described
  in `tools/README.rst`.
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the
  ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- rumur (Debian package) for `make model`.
- GNU make, Tcl and Python 3.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the file list |
| `tb/` | self-checking testbench and its models of the kit cells |
| `model/` | transaction-level reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | derived technology, floorplan, power grid, placement and later stages, and the floorplan check |
| `mk/` | make includes for the kit and the flow |
| `tools/` | everything specific to the EDA tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project |

# Birjand-PRS directory slice

`prs_slice` is one of the sixteen directory slices of a mainframe node
controller, together with its partition-reset scrubber. It keeps the
directory of its share of memory in eight SRAM banks, serves coherent requests
on two request ports and two response ports, and removes a domain's agents
from the directory when the domain is reset, reporting lost modified lines as
poison writes. It is built in the ASAP7 PDK at 900 MHz on a metal stack cut to
M1 to M7, as one flat block with a core of 342.8 x 171.5 um and ten SRAM
macros.

![Routed layout of prs_slice, run final-13, built by run full-17](runs/layout.png)

The RTL mends four defects found at the ports of the laid-out release 1.2
(*Design review*, D1 to D4), two found at the ports of the layout of that
mended RTL (D5 and D6), and two more found at the ports of the layout of the
D5 and D6 mends (D7 and D8): a dead modified owner's acknowledge that the
slice's own request port kept out past edge 32 after the reset accept was
poisoned over, and the tracker's fixed priorities could pass over a ready
grant for good. The tracker now counts its dead-owner window in edges at
which the request ports are ready, and its grant, poison and scrub choices
rotate over the entries. Each defect has a testbench run that fails on the
RTL before its mend and passes after it (runs bench-11, bench-13 and
bench-14). The layout of the D7 and D8 mends keeps M6 tracks at the band's
edges, places at a target density of 0.50, lets the ECO pad only the hold
ends that miss, and gives the nets between two channels repeaters in the
south strip (runs route-4 and route-5). That layout is signed off:
`make signoff` from a clean clone of commit 3833523 gave SIGNOFF PASS
with 28 checks passed (run full-17), and again from commit 9b336dd with the
same figures (run full-18). No release run of the mended RTL was made, so release 1.1
(commit 3537364, run release-1.1), described with release 1.0 under
"Release", stays the current release (see "After release 1.2").

## Targets and results

Each figure names the run that measured it, recorded in `runs/`, and the
commit of that run. Slacks are the worst of both clocks. Sign-off figures are
those of run full-17 on the layout of run final-13, of the RTL with the D7
and D8 mends.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup | 900 MHz (1.111 ns), slack at least 0 at SS and FF | +71.1 ps at SS, +207.4 ps at TT, +280.5 ps at FF | full-17 | 3833523 |
| hold | slack at least 0 at SS and FF | +23.3 ps at SS, +15.9 ps at TT, +7.3 ps at FF, in both modes | full-17 | 3833523 |
| ring clock and shift mode | 100 MHz `ring_clk`, shift at 10 ns | met in `func` above, shift setup +767.7 ps at SS and +878.5 ps at FF | full-17 | 3833523 |
| uncertainty | 30 ps setup, 8 ps hold on both clocks | applied in every slack above, 36 of 36 slack items pass | full-17 | 3833523 |
| port budgets | 500 ps outside on requests and responses, 550 ps poison, 450 ps reset handshake, 4.5 ns ring | met; `clocks`, `sdc` and `constrained` pass; port registers within 23.2 ps of the `clk` mean at SS and 23.5 ps at FF; hold under the budgets at least 34.5 ps at SS, at the request 1 inputs, and 24.4 ps at FF, at the ring inputs | full-17 | 3833523 |
| power at SS, workload | at most 82.5 mW (release 1.2) | 73.7 mW, 16.6 mW of it in the standard cells (estimate, typical-only SRAM views) | full-17 | 3833523 |
| SLVT share | at most 35% of instances | 5.3% after placement, 10.5% on the final layout | final-13, full-17 | 3833523 |
| outline | about 2:1, 47% utilization | 342.792 x 171.450 um, die 59,980 um2 (goal at most 59,981), 47.03% at the floorplan, 52.22% placed, 55.48% after the ECO | full-17 | 3833523 |
| pins by edge | fabric on the south edge in order, poison east, ring, reset and scan west | 314 south pins in order, 0 ports off their edge | full-17 | 3833523 |
| layers | M1 to M7, no shape in the reserved M7 band | 0 shapes on M8, M9, V7, V8 and in the band (114.992 to 229.936 um) | full-17 | 3833523 |
| slew and capacitance | within the Liberty limits | 0 violations, 13 of 13 electrical items pass; 64 repeaters on 32 nets between two channels (ECO) | full-17 | 3833523 |
| DRC and LVS | no marker beyond a stock block's | 0 markers; SRAM cells empty in the GDS, judged as black boxes | full-17 | 3833523 |
| static IR drop at SS | at most 3% per rail | 1.37% VDD, 1.35% VSS with the workload activity (estimate, typical-only SRAM views) | full-17 | 3833523 |
| grid design target | 2% per rail, the rest of the 3% left to the node's grid | **missed** by the flow's own figure, 2.06% VDD and 2.05% VSS, whose default activity toggles `scan_en`; 1.17% VDD and 1.15% VSS at the default toggle rate with `scan_en` held low, as the functional mode holds it (see "Open and noticed") | final-13, power-3 | 3833523, 0c30fb7 |
| lookup latency, `latency` run | at most 8 cycles | 7 cycles, also in the sign-off's bench | full-17 | 3833523 |
| throughput, `workload` and `d6_ready_workload` runs | 2,000 request flits per 1,000 cycles, no cycle with a request port not ready | 2,000 in every window and no such cycle in the `workload` window; `d6_ready_workload` passes (bench-14); 200 of 200 seeds of 60,000-cycle `workload` windows carry 2,000 flits per 1,000 cycles with no such cycle, walks 1,034 to 1,346 cycles (bench-15w) | full-17, bench-14, bench-15w | 3833523, d6950dd, 9b336dd |
| walk time, `workload` run | at most 1,600 cycles | 1,158 cycles in the sign-off's bench | full-17 | 3833523 |
| walk under one-bank load, `c4_hot_bank` run | done within 12,240 cycles (interface) | 9,333 cycles; `d8_grant_rotation` ends each walk within 740 cycles on seeds 1 to 8 (bench-14) | full-17, bench-14 | 3833523, d6950dd |
| port fairness, `c4_hot_bank` and `r7_port_share` runs | each port 45% to 55% of the flits to one bank, wait at most 40 cycles (interface) | pass in the sign-off's bench | full-17 | 3833523 |
| cell count | planned 48,000 instances | 93,744 cells after synthesis besides the ten SRAMs, 124,997 after the ECO; planned size corrected to the synthesized count in the specification, "Units" | full-17 | 3833523 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 by the design's own 12 runs, which bind at a release; survivors 12 and 97 are proved to change no port (proof-3) | full-17 | 3833523 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches, by the design's own bench | full-17 | 3833523 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 pass | full-17 | 3833523 |

Closed by run full-17, on the layout of the D7 and D8 mends: setup and hold
at SS, TT and FF in both modes, clocks and port skew, the constraints'
audits (`sdc`, `constrained`, `exceptions`), routing, slew and capacitance,
crossings, DRC, LVS as far as the kit allows (metal traced to the cells'
pins), equivalence, gate simulation, coverage, mutants, power, IR drop and
the goals. By the project's own checks in the same run, each with its fault
run: the outline, pins, macro placement and reserved M7 band, the GDS, the
scan shift through the nine chains, the four-state reset check and the
hand-off read-back (91 of 91 items, 14 of 14 damaged views). By the
testbench: latency, throughput, walk time, port fairness and the cases of
all plan reviews. Missed: the grid's 2% design target by the flow's own
analysis, which reads 2.06% on final-13 because it toggles `scan_en` at the
default rate. With `scan_en` held low, as in functional operation, the same
analysis reads 1.17% (run power-3).

The power grid and placement under the band were reworked for the grid's
design target (runs ir-1, grid-1 to grid-3, and *Specification*, "Power
grid"). The drop at the default toggle rate fell from 2.52% to 1.63%, and
the sign-off drop from 1.66% to 1.31%. On the layout of the D7 and D8 mends
it is 2.06% again (run route-4, "Open and noticed").

Open and noticed:

- The layout of the mended RTL widens every fourth pair of M6 straps over
  the macros under the band instead of every other pair (commit 64de139, run
  grid-4). That freed M6 there, where it is the one east-west layer, from
  95% to 89% in global routing, and the route closed with +91.4 ps of setup.
  It costs 0.05 to 0.10 points of the flow's drop; the sign-off drop rose
  from 1.14% to 1.29% on VDD, within the 3% limit and under 1.1's 1.31%. The
  router also closed the old grid with no marker in run grid-4a, where run
  final-9 stopped at 87, but that layout missed setup by 131.5 ps. Why the
  router took minutes there and an hour on final-9 was not looked into.
- The 16-flit holds (D6) add about 5,300 cells, and the cells fill 52% of
  the frozen core after placement. At the placement's old target density of
  0.55 the router stopped at 38 markers; at 0.52 it closes, and setup at SS
  fell from +91.0 ps on final-10 to +73.7 ps after the ECO (runs route-3a to
  route-3d, final-11). With the D7 and D8 mends (1,324 more tracker cells)
  the ECO's router stalled at 0.52 on M6 at the band's edges, and the layout
  closed only with the M6 edge zone, a density of 0.50 and an ECO that pads
  only the hold ends that miss (run route-4). The route is at the limit of
  this outline: the first ECO round of final-13 needed 52 router iterations
  to reach no marker.
- The flow's own drop analysis misses the grid's 2% design target on
  final-13: 2.06% on VDD and 2.05% on VSS, against 1.65% on final-11, at
  150 mW against 132 mW. The power analysis does not follow the case
  analysis that holds `scan_en` low in the `func` mode. It gives `scan_en`
  the default activity, which opens every clock gate by its test enable
  and loads every scan flop from its chain neighbour half of the time. The
  chains are stitched by location, so the propagated activities move with
  each placement. The two layouts part at scan stitching (93.3 against
  110.0 mW); with `scan_en` held low they agree within 1 mW at every stage,
  and the analysis reads 1.17% on VDD and 1.15% on VSS on final-13, 1.11%
  and 1.10% on final-11 (run power-3). The flow's stage figures still
  toggle `scan_en`, so that they compare with earlier layouts; changing them
  reruns the route of the signed-off layout, which was not done. The
  sign-off drop with the workload's activity is 1.37% on VDD and 1.35% on
  VSS (run full-17), within the 3% limit, but above 1.1's 1.31% and 1.29%,
  the bar of release 1.2.
- Twelve nets between the upper parts of channels 1 and 2 ran round the
  macros, about 300 um, and missed the slew limit by up to 545 ps, because
  the placer and the repairs judge them by a straight estimate over the
  macros (run route-5). The ECO now gives each such net over 240 ps a
  repeater below each channel mouth it joins (64 on final-13). The cause,
  cells that the placer sets in a channel not their bank's (on final-13's
  placement 2,049 tracker cells stand in the west corner and about 1,000
  cells on such nets in other banks' channels), stays: moving them after
  placement cost 239 to 892 ps of setup at placement, and the one trial that
  recovered after the clock trees overflowed global routing at channel 2's
  mouth (runs route-5a to route-5d). No placement region for the tracker
  alone was tried.
- A hold of 16 flits passed 200 of 200 seeds of 60,000-cycle workload
  windows, where the fullest hold held 7 flits (run bench-13w), and again on
  the RTL of the D7 and D8 mends (run bench-15w, the hold's fill not
  probed). A burst that is longer than the hold can absorb would still lower
  a ready; no bound on such bursts under the acceptance workload is
  derived.
- An acknowledge that a dead modified owner sent before its domain's reset
  is taken up to the 32nd edge after the accept at which the agent's request
  port is ready (D7). The fabric must deliver it by then (*Integration
  notes*, "Agents"). `d7_ack_port_held` holds a port not ready past edge 32
  after the accept; no run sends an acknowledge later than the rule allows,
  so the rule that a late one may find the record queued is not tested.
- With the rotating choices (D8) every grant of `d8_grant_rotation` left
  within 130 cycles of its read's accept on seeds 1 to 8 (run bench-14), and
  that run fails a read not answered within 1,000 cycles. No bound on the
  wait for a grant under every traffic is derived: the 1,000-cycle bound in
  *Interface* rests on these runs.
- The walkers wait for the poison gate, which waits for the tracker's scan
  of its 32 entries after the mask. The walk took 1,246 cycles on commit
  5fca850 and 1,213 on 60a5883, against 1,226 before the mends, as the
  random traffic moves with each change of the RTL.
- A core reset that ends within about 1 ns of a ring reset's first edge,
  while masks cross to the core, can leave the core with a mix of old and
  default masks until software commits again (*Specification*,
  "Clock-domain resets"). Mending it needs a change of the mask handshake,
  which was not made.
- On release 1.1 the hold margin under the port budgets at the request 0
  inputs is 5.9 ps at FF (run full-7), 0.1 ps short of the 6 ps that flat
  timing at the top can lose (*Integration notes*). On release 1.0 it was
  4.4 ps, while its notes still gave an older layout's 11.4 ps. On
  final-11 the request 0 inputs keep 19.1 ps at FF but only 10.2 ps at SS,
  the smallest margin of all ports (hand-off read-back of run full-14),
  against 31.2 ps and 57.3 ps on final-10. Why the 16-flit holds cut the SS
  margin there was not looked into. On final-13 the smallest margins are
  34.5 ps at SS and 24.4 ps at FF (run full-17).
- The worst hold slack inside the block is +7.3 ps at FF (run full-17), at
  the poison SRAM 1's inputs from the poison gather register, against +10.3
  ps on final-11 and the bar of +9 ps for release 1.2. The flow read +12.0
  ps there, 4.7 ps better, where earlier layouts read 3.7 to 4.6 ps. Flat
  timing at the top can read 4 to 6 ps worse, which leaves about 1.3 ps.
- The drop analysis script reads final-5 at 1.70%, against the ECO stage's
  1.63%, because it reads the layout afresh.
- SLVT cells are 10.5% of final-13's instances against 5.2% on final-11
  (runs full-17 and full-14), within the 35% limit; the repairs after
  placement chose them, and where was not looked into.
- Mutant 95 (a bank's poison buffer room flag held at its reset value) was
  caught on the mended RTL only by `d8_grant_rotation`, outside the design's
  own 12 runs, before `c1_stalled_poison` gave every bank a set that the
  reset domain held modified (commit 4a1c0fa); run full-17 catches 19 of 20
  control mutants by the 12 runs.
- No ECO script or metal patch of an earlier layout is left outside the
  build: every layout since release 1.1 was built by the flow of its own
  commit.
- Cells with setup to spare are not moved to RVT (at most about 1.3 mW of
  leakage), and the scan chains are not ordered by leaf net (run final-6).
- The clock tree of `clk` on final-8 has 1,997 leaf buffers and 2,779
  buffers in all against 2,824 and 4,105 on final-5, for the same 22,711
  sinks and the same settings, and wire of 121,145 um against 121,801 um
  (clock-tree stage logs of runs full-10 and full-7). Its leaves drive 9 to
  16 sinks where those of final-5 drove 5 to 9, and its skew is 19.4 ps
  against 17.3 ps. Run cts-1 built the tree with each change alone: the
  SRAM clock gates or the placement screens each take about 1,000 buffers
  out, so the count follows the placement of the flops, and no setting
  explains it.

## After release 1.2

Release 1.2 was to bring the workload's power at SS from 86.8 mW to at most
82.5 mW with every margin of 1.1 kept. Run power-1 found that the SRAMs'
clock pins drew 24.3 mW because their Liberty charges every edge, selected
or not, so each SRAM is now clocked only in the cycles that select it
(commit fb7dafe, *Design review* R10). The layout of that RTL needed three
more changes to close: placement screens over the band's edge strips, an
ECO in two rounds that repairs only what misses its target, and a buffer
put back behind every input port (runs final-6 to final-8).

| figure | release 1.1 (full-7) | full-10 | full-11, mended RTL | full-14, D5 and D6 mended | full-17, D7 and D8 mended | bar for 1.2 |
|---|---|---|---|---|---|---|
| power at SS, workload | 86.8 mW | 71.3 mW | 71.6 mW | 73.2 mW | 73.7 mW | at most 82.5 mW |
| standard cells' share | 15.1 mW | 14.3 mW | 14.6 mW | 16.1 mW | 16.6 mW | recorded |
| setup at SS, `func` | +83.2 ps | +81.0 ps | +100.0 ps | +71.2 ps | +71.1 ps | at least +50 ps |
| setup at SS, `shift` | +815.4 ps | +684.8 ps | +772.2 ps | +788.9 ps | +767.7 ps | positive |
| hold at FF, both modes | +10.5 ps | +11.6 ps | +9.5 ps | +10.3 ps | **+7.3 ps** | at least +9 ps |
| hold under the port budgets, request 0 inputs, FF | 5.9 ps | 32.6 ps | 31.2 ps | 19.1 ps | 24.6 ps | at least 6 ps |
| sign-off drop, workload | 1.31% VDD, 1.29% VSS | 1.14% VDD, 1.12% VSS | 1.29% VDD, 1.27% VSS | 1.30% VDD, 1.28% VSS | **1.37% VDD, 1.35% VSS** | no higher than 1.1's |
| flow drop, default toggle rate | 1.63% | 1.56% | 1.66% VDD, 1.67% VSS | 1.65% on each rail | **2.06% VDD, 2.05% VSS** | at most 2.0% |
| SLVT share | 3.7% after placement | 4.5% after placement, 6.0% routed | 3.4% after placement, 4.6% routed | 4.4% after placement | 5.3% after placement, 10.5% routed | at most 35% |
| mutants, design's own bench | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | no lower than 1.1's |
| coverage, lines and branches | 99.9%, 99.5% | 99.9%, 99.5% | 99.9%, 99.6% | 99.9%, 99.6% | 99.9%, 99.6% | no lower than 1.1's |

The whole sign-off run full-9, from a clean clone of commit c9aa67a, built
the layout of final-8 byte for byte and passed 19 checks before its machine
was shut down. Run full-10 repeated it from a clean clone of commit 7ce8ce6
with `--record`: it built final-8 byte for byte again, passed the project's
own checks with their fault runs and the hand-off read-back, and gave
SIGNOFF PASS with 28 checks passed. Its power tables by unit, class,
flavour, stage, hold pin, clock gate and macro are in
`runs/full-10/power-tables.rst`. The SRAM clock gates give 14.7 mW of the
15.5 mW saved, and the smaller clock trees 0.68 mW (run full-10).

No release run of 1.2 was made. Four defects were then found at its ports
(*Design review*, D1 to D4), and the RTL was mended instead:

- An evict is never retried, because it tells that memory holds the good
  data, and an agent whose domain is being reset may never send it again.
  Only two reads of one set collide between the ports (commit 6f20e4b).
- A dead agent's own evict makes its modified line invalid with no record.
  Lookups and walkers poison a dead owner's line only once the poison gate
  opens: every request of the domain accepted before the mask has been
  looked up, and the tracker holds no entry of a dead requester. The walkers
  start then (6f20e4b).
- An evict that crossed the snoop of its line tells the tracker, in lookup
  order, so that the entry neither queues a record nor poisons its grant.
  The tracker decides on a dead modified owner only once the domain's
  requests have reached it (f6c405a). An evict of a shared line also tells
  it, since a downgrade leaves the old owner among the sharers (a646078).
- The retry buffer of each ingress holds four flits (6f20e4b), and
  `ring_cdc` reloads the STATUS snapshot no sooner than 32 cycles after a
  core reset (4f07e29).

The protocol models check the new rules, with fault switches that bring back
the old ones (*Protocol models*). The first layout of the mended RTL did not
route clean (run final-9). With every fourth pair of M6 straps over the
macros under the band widened instead of every other pair (run grid-4), the
whole sign-off run full-11 built the layout of run final-10 from a clean
clone of commit 5deb9da with `--record`, passed the project's own checks
with their fault runs and the hand-off read-back (91 of 91 items, 14 of 14
damaged views), and gave SIGNOFF PASS with 28 checks passed, in 1 hour
43 minutes. Its figures are in `runs/signoff.csv` and in the column
full-11 above, and its power tables in `runs/full-11/power-tables.rst`.
Run full-11 caught 17 of 20 control mutants against 1.1's 18. A later
sub-case of `c2_ungranted` catches mutant 100 (run func-8, 18 of 20).

Two more defects were then found at the ports of final-10 (*Design review*,
D5 and D6). A dead modified owner's acknowledge, sent before its domain's
reset and accepted at the accept or after it, now passes the fence and
clears the owner, and the tracker decides on a dead owner only after its
scan, so that an acknowledge accepted by edge 32 after the accept counts
(commit 9716001). Each ingress keeps 16 decided flits behind its port
register instead of 2, so that a burst to one bank no longer lowers a ready
(9716001), and the placement's target density is 0.52 so that the route
closes (f307c8b, run final-11). The whole sign-off run full-12 built that
layout from a clean clone of commit f3f3fac and was stopped with its machine
during the sign-off's routing check. Run full-13 repeated it from a clean
clone of commit 10f22cb, with the same stage figures, and gave SIGNOFF PASS
with 28 checks passed in 1 hour 49 minutes; but its mutant check caught only
27 of 30 by the design's own 12 runs. Mutants 17 and 19 invert two terms of
the dead-owner decision in tracker entries 17 and 21, which no run of the 12
reached, and the end of `m2_drain_snoop` now repeats the case of D5 in each
tracker entry (commit ad8407d, run mut-9). The whole sign-off run full-14
built the layout of final-11 again from a clean clone of commit 989aad9
with `--record`, passed the project's own checks with their fault runs and
the hand-off read-back, and gave SIGNOFF PASS with 28 checks passed, in
1 hour 41 minutes. Its figures are in `runs/signoff.csv` and in the column full-14
above, and its power tables in `runs/full-14/power-tables.rst`. It meets
every bar of 1.2 in the table. No release run was made, so 1.1 stays the
current release.

Two more defects were then found at the ports of final-11 (*Design review*,
D7 and D8), and the RTL was mended again (commit d84fccc, run bench-14).
Its layout needed the changes of runs route-4 and route-5 to close. The
whole sign-off run full-17 built it (final-13) from a clean clone of commit
3833523 with `--record`, passed the project's own checks with their fault
runs and the hand-off read-back, and gave SIGNOFF PASS with 28 checks
passed, in 1 hour 50 minutes. Its figures are in `runs/signoff.csv` and in
the column full-17 above, and its power tables in
`runs/full-17/power-tables.rst`. Run full-18 repeated it from a clean clone
of commit 9b336dd on a new machine, in 1 hour 52 minutes, with the same
recorded figures and the same pictures byte for byte. It misses three bars
of 1.2, in bold: hold at FF, the sign-off drop against 1.1's, and the flow's
drop, which counts `scan_en` toggling (see "Open and noticed"). No release
run was made, so 1.1 stays the current release.

## Release

Release 1.1 of `prs_slice` is commit 3537364. It changes the power grid under
the M7 band, the placement and the ECO's margins, so that the flow's drop at
the default toggle rate meets the grid's 2% design target, and
`c4_hot_bank` loads every bank from both ports, so that the design's own
bench catches mutant 10. The GDS is written without time stamps and
rebuilds byte for byte. `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of it built the layout and the hand-off views, passed the
project's own checks with their fault runs and the hand-off read-back (91 of
91 items, 14 of 14 damaged views), and gave SIGNOFF PASS with 29 checks
passed under the release bars, its figures equal to those recorded by run
full-7 and its 13 views, the GDS among them, equal to full-7's (run
release-1.1, `runs/release-1.1.rst`). Nothing of the sign-off command and no
pending row stands open. The items under "Open and noticed" stay listed.

Release 1.0 is commit 0df61f1. `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of it gave SIGNOFF PASS with 29 checks passed under the release
bars, its figures equal to those recorded by run full-6 (run release-1.0,
`runs/release-1.0.rst`). It rebuilds from its commit. At that release the
flow's drop at the default toggle rate was 2.52%, over the grid's 2% design
target, and the design's own bench caught 28 of the 30 mutants.

## RTL freeze

The RTL was frozen at commit 08268d4, with `TRACKER_ENTRIES` = 32 (72,276
instances, 22,279 flops, run synth-2, outline of commit 73c7281). Since then
an RTL change needs a reason from a report, a review or a failing test.

Seven changes were made under that rule. The second reading of the plan
found three cases that failed on the frozen RTL (review R1, R2 and R4, runs
`c1_stalled_poison`, `c2_ungranted` and `c4_hot_bank` of run bench-2a), and
commit 930e108 fixed them (run review-2). Review finding R7 then showed that
request port 1 starved under one-bank load, because port 0 won every bank
queue entry, every same-set collision and the last free tracker entry.
Commit 98c9728 gave each of the three an alternating priority (*Interface*,
"Port priority"), checked by run `r7_port_share` (run bench-5). The review of
that change found that two reads of one set, colliding with one tracker entry
free, could be retried together for good when the same-set and tracker
priorities stood on different ports (R8). Commit 751ba0a leaves a read that
loses the same-set rule out of the tracker contest, checked by run
`r8_tracker_collide` (run bench-6). The synthesized netlist of that commit
holds 81,317 instances besides the ten SRAMs, and 23,400 flops, against 81,480
and 23,383 before the port priorities. The outline stays the one frozen at
commit b161ad6 from the netlist of 930e108: a core of 342.792 x 171.450 um
(58,772 um2) in a die of 344.952 x 173.880 um (59,980 um2), 2:1, at 47.0%
starting utilization.

The fourth change has its reason in the power report of release 1.1 (run
power-1): the SRAMs' Liberty charges every clock edge whether the macro is
selected or not, and their clock pins drew 24.3 mW of the 86.8 mW. Commit
fb7dafe clocks each SRAM through a clock gate enabled by its select
(*Design review*, R10). The 21 bench runs give the same figures as before,
and the synthesized netlist holds 82,117 instances, the ten SRAMs among
them, and 354 clock gates.

The fifth change mends D1 to D4 of *Design review*, found at the ports of
the laid-out release 1.2 (runs bench-10 to bench-11m, described above under
"After release 1.2"). The synthesized netlist holds 86,332 instances besides
the ten SRAMs, and 23,983 flops (run final-10), on the same frozen
outline.

The sixth change mends D5 and D6, found at the ports of the layout of the
fifth (run bench-13). The synthesized netlist holds 91,658 instances besides
the ten SRAMs, and 26,403 flops (run final-11), on the same frozen outline.

The seventh change mends D7 and D8, found at the ports of the layout of the
sixth (run bench-14): the tracker counts its dead-owner window in edges at
which the request ports are ready, and its grant, poison and scrub choices
rotate over the entries. The synthesized netlist holds 93,744 instances
besides the ten SRAMs, and 26,512 flops (run route-4), on the same frozen
outline.

## Deliverables

Every hand-off file is built by make from the committed sources, into
`build/`. The integration notes (*Integration notes*) describe how each is
used.

| deliverable | file | built by |
|---|---|---|
| derived-technology script | `flow/tech/derive_tech.tcl`, writing `build/tech/asap7_tech_m7.lef` and `asap7_setRC_m7.tcl` | `make tech` |
| GDS, SRAM cells empty | `build/handoff/prs_slice.gds` | `make gds handoff` |
| netlist | `build/handoff/prs_slice.v` | `make handoff` |
| timing models, `func` and `shift`, SS, TT and FF | `build/handoff/prs_slice_MODE_CORNER.lib` | `make handoff` |
| abstract | `build/handoff/prs_slice.lef` | `make handoff` |
| parasitics and constraints | `build/handoff/prs_slice.spef`, `prs_slice_func.sdc`, `prs_slice_shift.sdc` | `make handoff` |
| fabric pin order | `build/handoff/fabric_pins.csv`, written by the floorplan | `make floorplan handoff` |
| read-back check of the views | `build/handoff_work/check.log` | `make check-handoff check-handoff-fault` |
| run records | `runs/runs.rst` and one record a run | committed |

## Building

| command | what it does |
|---|---|
| `make bench` | every testbench run on the RTL in the simulator, each selected with `+test=NAME` |
| `make bench-verilator` | the same runs in Verilator, as the sign-off runs them |
| `make synth` | synthesis of the RTL into a netlist under `build/` |
| `make place` | derived technology, floorplan, power grid and placement |
| `make scan cts route eco` | scan stitching, clock trees, routing and the ECO stage into `build/final` |
| `make gds final-pictures` | merged GDS, layout picture and IR drop maps of the final layout |
| `make check-floorplan check-gds check-scan check-reset-x` | the project's own checks, each with a `-fault` target |
| `make handoff check-handoff` | the hand-off views and their read-back check |
| `make mutant-proofs mutant-proofs-fault` | proofs that the surviving mutants change no port, and a caught mutant that must come out different (outside CI) |
| `make ir-causes` | the drop of the final layout by cell class and supply path; `IR_TRIAL=flow/ir_scan_held.tcl` holds `scan_en` low |
| `make power-activity POWER_STAGE=STAGE` | the timer's power on a stage's layout with the default activity, with `scan_en` held low, and with 0.1 on every net |
| `make signoff` | the layout to GDS and the hand-off views, the project's own checks, then the whole sign-off |
| `make model` | the Murphi protocol models (outside CI) |

Build outputs go to `build/`, which is not committed.

## Continuous integration

The test command is `.ci/run`. It installs GNU make, Tcl and the shell
utilities that the makefiles call from Debian's packages where they are
missing, and then runs `make ci` with a fresh `HOME`, the system's `PATH`, and
`FLOW_HOME` and `PDK_ROOT` (by default `/opt/orfs/flow` and `/opt/pdk`). The
`function`, `bench` and `flow` steps run side by side, and the four steps on
the placed design follow the flow, also side by side. A failing step fails the
run. `make ci-STEP` runs one step alone, and `make ci BUILD=FOLDER` builds in
another folder. From an empty build folder the run took 20.4 minutes (run
ci-15, commit 9b336dd), most of it in the Verilator build of the bench and
its 32 runs, beside which the sign-off's function checks and the early
sign-off run; a whole sign-off run shared the machine's cores with it. Run
ci-16 took 24.3 minutes on commit 06f9718 beside the protocol models' fault
runs, and run ci-13 15.5 minutes on commit 4e54845, with the machine to
itself and before the runs of D7 and D8.

| step | command | fails on |
|---|---|---|
| `function` | `signoff run signoff/prs_slice.toml --only lock,design,bench,mutants` | a FAIL or ERROR verdict, such as a changed locked file, a failing bench run or too few mutants caught |
| `bench` | `make bench-verilator` | any of the 32 testbench runs failing, among them the twenty that the sign-off's bench of 12 runs leaves out |
| `flow` | `make tech synth floorplan pdn place` | a stage that stops with an error |
| `gate` | `make place-gate check-place-gate-fault` | an item of the placement gate, or a damaged input that the gate passes |
| `floorplan` | `make check-floorplan check-floorplan-fault` | an item of the floorplan check, or a damaged layout that the check passes |
| `equiv` | `make equiv NETLIST=build/place/prs_slice.v` | any result of the equivalence check other than a proof |
| `early` | `signoff run signoff/prs_slice.toml --early build/place/prs_slice.def` | a FAIL or ERROR verdict on the constraints of both modes or on the taps |

A check that a `signoff/pending` file lists leaves the sign-off verdict OPEN
or PARTIAL, and the step passes. No such file stands at present. The sign-off runs write to
`build/signoff/ci-function` and `build/signoff/ci-early`, and the gate to
`build/ci_gate`.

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

- `signoff`, the project's sign-off command, which the project needs
  installed. Only a run that ends in SIGNOFF PASS signs the block off.
- The EDA tools for synthesis, placement and routing, simulation and
  equivalence, with their versions and the step each one runs, are described
  in `tools/README.rst`.
- OpenROAD for the layout pictures, KLayout's Python module for the GDS merge
  and check, Verilator, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
- Yosys, with its Python module, and ABC (`yosys-abc`) for the mutant proofs
  that the equivalence checker leaves undecided.
- rumur, from Debian's packages, for the Murphi models.
- GNU make, Tcl and Python 3 with NumPy.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the file list |
| `tb/` | self-checking testbench and its models of the kit cells |
| `model/` | transaction-level reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | derived technology, floorplan to ECO scripts, GDS merge, hand-off views and the project's checks |
| `mk/` | make includes for the kit, CI, the models and the whole sign-off |
| `tools/` | everything specific to the EDA tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification, protocol models and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | testbenches of the scan shift and four-state reset checks, the fault patch, and the list of proved mutants with the scripts that copy and model them |

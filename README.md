# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and 91,942 standard cells
after synthesis. **The block is not signed off.** Release 1.0 is commit
1983a43, layout R12. From a clean checkout of it, `make signoff` ended in
SIGNOFF OPEN (27 checks passed) and `make release`, the sign-off command
with its release bars, in SIGNOFF FAIL. The one item that fails both is the
goal on the rate of groups whose queues move between lanes.

![Routed design](runs/routed.png)

The picture shows the routed strip of layout R12 (611 x 122 um core): lane
0, the center with the header store, edit banks and group table, then lanes
1 and 2, from west to east. Headers enter on the north edge and copies leave
on the south edge.

## Status

The layout of record is R12, made from a clean checkout of commit 6983ac2 by
`make signoff RECORD=1`, which ran the flow to GDS, the project's own
checks and the whole sign-off command. Its verdict and excerpts are in
[runs/signoff_r12.txt](runs/signoff_r12.txt), and its figures in
`runs/signoff.csv`. Closed since the first full run (R7): the timing
audit, whose four checks (clocks, sdc, constrained, exceptions) now end and
pass; the hold margin for the chip's flat timing (+10.3 ps at FF against
an aim of +6 ps, with 8,516 hold buffers in place of 16,692); the IR margin
with two bump rows (1.93% against an aim of 2.16%); and the rate of groups
of 12 whose queues move between lanes (3.000). Open:

- The goal of 3.0 copies a cycle for groups of six or more whose queues
  move between lanes: 2.000 at 6, 2.571 at 9 and 3.000 at 12. The hand-over
  between lanes bounds such orders at 3r / (r + 1) copies a cycle while
  each lane takes its rows in row order (specification section 5, design
  review R3-2). In the rate models, a center that sorts each lane's rows at
  issue reaches 3.0 at 9 and 12 copies for every order tried, and at 6 only
  with a fourth header slot and for 85% of the orders
  ([runs/rate_lane_moving.rst](runs/rate_lane_moving.rst)). Trial R13
  (branch `row-order`, commit 1917b3b) built such a center and reaches
  3.000 at 6, 9 and 12 copies. Its sign-off run failed only electrical
  ([runs/signoff_r13.txt](runs/signoff_r13.txt)), but it is not in main: it
  raises the starting utilization in the fixed outline to 48.67%, against
  46%, and its routed design reads `cp_ready[0]` without the port's input
  buffer. The goal stands in `signoff/pending`.
- The single bump row: 3.72% on VDD and 3.30% on VSS, over the 2.4% limit,
  so two rows over the outline stay a condition of integration
  ([doc/ir_report.rst](doc/ir_report.rst)).
- The planned clock trunk: built as a trial, it left the registers 435 ps
  apart, and the layout keeps the tree builder's tree
  ([runs/closure_t1_r12.rst](runs/closure_t1_r12.rst)).
- The group table clock mutant survives. The equivalence checker gave no
  answer on it, so its equivalence is argued, not proved.

The RTL was frozen at 907935c and changed once since, at d5de0ad, for the
rate of queues that move between lanes (specification 11.2 and section 5).
Commits after 6983ac2 change documents, the bench's stall run, the protocol
models and the hand-off views, and move shared netlist procedures of the
flow into one file; a build of the flow after that move gave R12's DEF byte
for byte. Runs are recorded in [runs/](runs/README.rst). Figures below name the commit
and the run that gave them.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Untunneled copies a cycle, groups of 6 | 3.0 or more | 3.000 | 6983ac2, closing run (bench `test=untunneled`) |
| Tunneled copies a cycle, peak workload | 1.5 or more | 1.500 | 6983ac2, closing run (bench `test=workload`) |
| First copy latency | 12 cycles or fewer | 10 | 6983ac2, closing run (bench `test=latency`) |
| Copies a cycle, queues moving between lanes | 3.0 or more (goal) | 2.000 at 6, 2.571 at 9, 3.000 at 12 (open) | 6983ac2, closing run (bench `test=alternate`) |
| Setup slack at SS, 909 ps | 0 ps or more | +36.4 ps (FF +216.5 ps) | 6983ac2, closing run, layout R12 |
| Hold slack at FF | 0 ps or more | +10.3 ps (SS +22.4 ps) | 6983ac2, closing run, layout R12 |
| Port registers off their mean clock arrival | 30 ps or less at SS and FF | 13.6 ps, 17.8 ps | 6983ac2, closing run, `make check-layout` |
| Starting utilization | 46% | 46.00% (49.7% routed) | 6983ac2, closing run |
| Aspect ratio and die | about 5:1, 77,788 um2 or less | 5.01, 615.60 x 126.36 um = 77,787 um2 | 6983ac2, closing run |
| SLVT share of cells | 32% or less | 4.05% of cells, 1.84% of area | 6983ac2, closing run, `make check-layout` |
| Scan chains | 32, balanced within one flop | 32 of 1,162 to 1,163 flops, shift passes | 6983ac2, closing run, `make scan-sim` |
| Signals on M1 to M7, power on M8 and M9 | as stated | as stated, no router or DRC violation | 6983ac2, closing run |
| Static IR drop at the workload's power (125 mW) | 2.4% or less | 1.93% VDD, 1.87% VSS with two bump rows; 3.72%, 3.30% with the single row at y = 25 um | 6983ac2, closing run and its one-row run |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.6% of branches | 6983ac2, closing run |
| Mutants caught | 26 of 30, 14 of 20 in control | 96.7%, 100% | 6983ac2, closing run |
| Timing audit (clocks, sdc, constrained, exceptions) | pass | pass, 6,207 s into the run | 6983ac2, closing run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, grid scripts | all built, 71 checks of `make handoff` pass | 31e9138 on layout R12 |
| Sign-off at 1.1 GHz | SIGNOFF PASS | SIGNOFF OPEN: 26 passed, goals open | 6983ac2, closing run (`runs/signoff_r12.txt`) |
| Release 1.0 | SIGNOFF PASS with `--release` | `make signoff` SIGNOFF OPEN, 27 passed; `make release` SIGNOFF FAIL on the goal | 1983a43, release runs (`runs/release_1.0.txt`) |

## Release 1.0

Release 1.0 is commit 1983a43. Its layout is R12: the flow in a clean
checkout of that commit rebuilt R12's DEF byte for byte. In that checkout,
`make signoff` ran the flow, the project's layout, scan and reset checks
(all passing), the sign-off command and the one-row IR case, and
`make release` ran the sign-off command with `--release` on the same build,
side by side with the first. `make handoff` built every view and passed its
71 checks, and `make handoff-bad` rejected all 28 damaged copies. Both
verdicts and the reports' lines are in
[runs/release_1.0.txt](runs/release_1.0.txt).

| Run | Verdict |
|---|---|
| `make signoff` | SIGNOFF OPEN: 27 passed (the recorded figures within 2%), goals open |
| `make release` | SIGNOFF FAIL: 27 passed, goals failed |

The release is not signed off. Its open items, with their figures in the
release runs:

| Item | Figure | Limit or target |
|---|---|---|
| Copies a cycle, queues moving between lanes (goal) | 2.000 at 6, 2.571 at 9, 3.000 at 12 | 3.0 |
| Static IR drop with the single bump row at y = 25 um | 3.72% on VDD, 3.30% on VSS (26.0 and 23.1 mV) | 2.4% (integration condition: two rows) |
| Group table clock mutant | survives, equivalence argued, not proved | caught or proved equivalent |
| Planned clock trunk | not used, 435 ps spread in its trial | plan only |

Commits after 1983a43 add the rate models (`model/rate`), their study, this
record and the record of trial R13, and change no file that the flow reads.
Of the sign-off command's inputs, only the reason of the pending row
changed, to name the trial. Trial R13's commits are in the history through
a merge that takes none of their changes.

## Building and testing

The test command is

    make test

which builds the self-checking testbench in Verilator and runs its eleven
runs on the RTL, ending in `N passed, N failed`. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell report in `build/synth/` |
| `make place` | floorplan, grid, scan and global placement in `build/flow/` |
| `make check-place` | floorplan and scan targets held against the placed design |
| `make place-detail` | timing repair and detailed placement |
| `make cts`, `make route`, `make final` | clock tree, routing, filler cells, GDS and final report |
| `make check-layout` | outline, SLVT share, insertion, skew and port-register spread on the routed design |
| `make scan-sim`, `make reset-sim` | scan shift and four-state reset simulations of netlists |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC, grid script and bump files in `build/handoff/`, checked |
| `make signoff` | the flow from a clean checkout, the project's checks, the sign-off command and the one-row IR case |
| `make release` | the sign-off command with its release bars on the same routed block, in `build/signoff/release/` |
| `make equiv`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | early sign-off on the placed design |
| `make signoff-quick` | sign-off groups lock, design, bench, coverage and mutants |
| `make model` | the two protocol models, outside CI |
| `make rate-model`, `make rate-study` | the rate models of the copy lanes against the RTL's rates, and the study of row orders, outside CI |
| `make ci` | everything that CI runs (`.ci/run`) |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a cache folder.

## Tools

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, rumur for `make model`, and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
block off. Synthesis, place and route, simulation and equivalence run on
the tools that [tools/README.rst](tools/README.rst) names, with their
versions and the step each one runs.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline,
  memories, throughput, ordering and its models, clocking, scan, floorplan,
  power grid.
- [doc/interface.rst](doc/interface.rst): ports, formats, edits, ordering
  and the outcome of every contention.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan
  and in later changes, their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip's
  top-level owner.
- [doc/ir_report.rst](doc/ir_report.rst): the peak-workload IR report.
- [tb/README.rst](tb/README.rst): the testbench and its runs.

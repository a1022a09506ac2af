# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and 99,677 standard cells
after synthesis. **Release 1.1 (commit 6451cea, layout R19) is signed
off and stays the release of record:** in one clean checkout with the
locked limits beside it, `make signoff` and `make release` both ended in
SIGNOFF PASS. The candidate for release 1.2, layout R38 of commit ec27624,
rebuilds the same netlist with a new clock tree, scan order and hold repair
(4,215 hold buffers against 13,200) and passes sign-off, but its setup
slack at SS is +20.1 ps, below the block's margin of 24.7 ps, so it is not
released. Open items that no sign-off check holds are listed under Status.

![Routed design](runs/routed.png)

The picture shows the routed strip of layout R19, release 1.1 (611 x 122 um
core): lane 0, the center with the header store, edit banks and group
table, then lanes 1 and 2, from west to east. Headers enter on the north
edge and copies leave on the south edge.

## Targets

Figures of release 1.1 come from the release runs of commit 6451cea, layout
R19, in one clean checkout with the locked limits beside it
([runs/release_1.1.txt](runs/release_1.1.txt)); its clock and hold figures
and its clock power come from a rebuild of the same commit, which repeated
R19 in every figure read ([runs/layout_r20_r40.rst](runs/layout_r20_r40.rst)).
The R38 column gives the candidate for release 1.2 (commit ec27624), from
its sign-off run in a clean checkout with the locked limits beside it
([runs/signoff_r38.txt](runs/signoff_r38.txt)) and from `make
clock-report` and `make check-layout` on its build. The last column gives
release 1.0 (commit 1983a43, layout R12) for comparison.

| Target | Specification or aim | R38, 1.2 candidate (ec27624) | Release 1.1 of record (6451cea, R19) | Release 1.0 (R12) |
|---|---|---|---|---|
| Untunneled copies a cycle, groups of 6 | 3.0 or more | 3.000 (bench `untunneled`) | 3.000 | 3.000 |
| Tunneled copies a cycle, peak workload | 1.5 or more | 1.500 (bench `workload`) | 1.500 | 1.500 |
| First copy latency | 12 cycles or fewer | 10, also behind a packet to other queues (bench `latency`) | 10 | 10 |
| Copies a cycle, queues moving between lanes (goal) | 3.0 or more | 3.000 at 6, 9, 12 and 15 (bench `alternate`); other orders open, see Status | 3.000 | 2.000 at 6 |
| Setup slack at SS, 909 ps | 0 ps; block margin 24.7 ps or more | +20.1 ps (margin missed) | +40.8 ps | +36.4 ps |
| Hold slack at FF | 0 ps; 6 ps or more for flat timing | +12.7 ps | +10.1 ps | +10.3 ps |
| Port registers off their mean clock arrival | 30 ps or less at SS and FF; aim 15 ps | 18.7 ps, 18.4 ps (aim missed) | 28.9 ps, 27.0 ps | 13.6 ps, 17.8 ps |
| Skew at the flops, SS and FF | aim 40 ps or less at SS | 46.5 ps, 46.3 ps (aim missed) | 70.4 ps, 63.0 ps | 36.5 ps, 29.6 ps |
| Hold buffers, all | aim 6,600 or fewer | 4,215 | 13,200 | 8,516 |
| Hold buffers on output-port paths | aim 100 or fewer | 0 | 4,815 | 7 |
| Hold buffers, other classes | aim no more than R19 | SRAM in 386, SRAM out 166, input port 1,613, scan 1,155, flop data 874, other 21 | 1,137, 169, 2,511, 3,057, 1,275, 236 | - |
| Clock buffers (without the 11 SRAM clock buffers) | aim fewer than 2,715 | 2,423 | 2,715 | 2,168 |
| Clock network power, TT | aim below R19's | 9.55 mW (aim missed) | 9.42 mW | 9.84 mW |
| Placed cells | - | 124,413 | 132,504 | 118,268 |
| Starting utilization in the frozen outline | 46% at the freeze | 48.96% (51.9% routed) | 48.96% (52.8% routed) | 46.68% (49.7% routed) |
| Aspect ratio and die | about 5:1, 77,788 um2 or less | 5.01, 615.60 x 126.36 um = 77,787 um2 | same | same |
| SLVT share of cells | 32% or less | 8.06% of cells, 4.13% of area | 5.30%, 2.40% | 4.05%, 1.84% |
| Scan chains | 32, balanced within one flop | 32 of 1,252 to 1,253 flops, shift passes | same | 1,162 to 1,163 |
| Signals on M1 to M7, power on M8 and M9 | as stated | as stated, no router violation, sign-off DRC passes on its sampled windows | same | same |
| Power at the peak workload, TT | estimate; aim below R19's | 126.32 mW | 127.45 mW | 125.43 mW |
| Static IR drop, two bump rows | 2.4% or less; block aim 2.16% | 1.89% VDD, 1.74% VSS | 1.80% VDD, 1.71% VSS | 1.93%, 1.87% |
| Static IR drop, two rows at other offsets | 2.4% or less | worst 2.38% VDD (x shift, rows at y = 59 and 109 um) | worst 2.60% VDD, over the limit (x shift, rows at y = 59 and 109 um) | not run |
| Static IR drop, single row at y = 25 um | figure for integration | 3.78% VDD, 3.18% VSS | 3.86% VDD, 3.17% VSS | 3.72%, 3.30% |
| Coverage of the RTL | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 99.5%, 98.7% | 99.4%, 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% (the group table clock survives, see Status) | 93.3%, 90.0% | 96.7%, 100% |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | not built: R38 is not released | 99 checks, 33 copies | 71 checks, 28 copies |
| Sign-off at 1.1 GHz | SIGNOFF PASS | `make signoff`: SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF OPEN |
| Sign-off with the release bars | SIGNOFF PASS | `make release`: not run to its end (memory), see Releases | SIGNOFF PASS, 29 passed | SIGNOFF FAIL |

## Status

Layout R19 of release 1.1 stays the layout of record. The candidate for
release 1.2, R38, met the hold-buffer and clock-buffer aims and passed
sign-off, but is not released
([runs/layout_r20_r40.rst](runs/layout_r20_r40.rst)). The open items are
these:

- R38's setup slack at SS is +20.1 ps, below the block's margin of 24.7 ps:
  `cp_ready[0]` to the enable of lane 0's port clock gate, which the new
  tree clocks 201.3 ps before the port registers' mean (R19: 168.5 ps).
  Copies of each port gate for groups of 48 and of 160 of its registers
  (R39, R40) clocked the gates later but lost setup elsewhere and widened
  the skew; the gate's clock is still to be moved.
- Skew at the flops is 46.5 ps at SS in R38 against the aim of 40 ps (R19:
  70.4 ps). Buffers at most 80 um apart, a tree priced by the extraction
  rules, three buffer sizes, trims of the routed tree and hold left to the
  routed repair were tried; the three sizes and the routed repair gave the
  best. A clock structure of the project's own above the tree builder, or
  the trunk with trial T5's spread read at its cause, was not built.
- The port registers lie 18.7 ps (SS) and 18.4 ps (FF) off their mean in
  R38 against the aim of 15 ps (R19: 28.9 and 27.0 ps). The arrivals
  derived in specification section 9.1 were not reached: latencies built as
  skew, taps chosen on estimated arrivals and a tree priced by the
  extraction rules each lost more elsewhere.
- R38's clock network draws 9.55 mW at TT against R19's 9.42 mW: the tree's
  306 `BUFx16f` and `BUFx24` take more than its 598 fewer `BUFx12f` save.
  Trees without `BUFx24` and with sink clustering were prepared and not run.
- Global routing overflows by 3,210 tracks before detailed routing in R38
  (R19: 934), which the router clears with no violation; scan chains taken
  by leaf arrival are longer.
- The drop at other offsets of the bump array passes the 2.4% limit in
  every case run, but the worst, the array shifted in x with rows at y = 59
  and 109 um, reads 2.60% on VDD in R19, over the limit (2.38% in R38).
  The grid has not been improved for it, so over release 1.1 the bump
  array must stand at the planned offset or at one checked against the
  figures of [doc/integration.rst](doc/integration.rst), section 9.
- Orders of lane-moving queues other than the alternate run's stay below
  3.0 copies a cycle: the reverse order of 15 copies (2.500, a lane share of
  five rows goes in row order), 32% of drawn orders of 15 and 15% of the
  six-copy orders (lowest 2.573). Specification section 5 lists them;
  entry buffers of five rows would take the fifteen-copy orders into the
  sort.
- The single bump row: 3.86% on VDD and 3.17% on VSS in R19, over the 2.4%
  limit, so two rows over the outline stay a condition of integration.
- The sign-off mutation run of R38's checkout, the first since the order
  run's cases of commits f946986 and 99680e4, caught 29 of 30 drawn mutants
  and all 20 in control logic. The survivor is the group table's inverted
  macro clock, equivalent at the ports in cycle simulation and not proved
  so ([tb/README.rst](tb/README.rst), section 6.5).
- The planned clock trunk is not used (trial T5).

## Releases

**Release 1.1** is commit 6451cea, layout R19, and the release of record.
It brings in the lanes that sort each packet's rows at issue, with a fourth
header slot, packets to free queues in row order, and port buffers kept
through every repair. In one clean checkout with the locked limits beside
it, `make signoff RECORD=1` ran the flow, the project's layout, scan and
reset checks (all passing), the sign-off command (SIGNOFF PASS, 28 passed,
lock judged) and the one-row IR case, and `make release` ran the sign-off
command with `--release` on the same build (SIGNOFF PASS, 29 passed, the
recorded figures within 2%). `make handoff` built every view and passed its
99 checks, and `make handoff-bad` rejected all 33 damaged copies. Commits
after 6451cea change the layout flow (the clock tree, the scan order and
the hold repair of the 1.2 candidate), so release 1.1 is rebuilt from a
checkout of commit 6451cea, not from main. Its runs are kept in
[runs/release_1.1.txt](runs/release_1.1.txt).

**Release 1.2 candidate** is commit ec27624, layout R38, in
[runs/signoff_r38.txt](runs/signoff_r38.txt): `make signoff RECORD=1` in a
clean checkout with the locked limits beside it gave SIGNOFF PASS, 28
passed. It is not released, for the setup margin above. `make release`,
started beside it, was stopped when the machine ran out of memory, and was
not run again.

**Release 1.0** is commit 1983a43, layout R12: `make signoff` gave SIGNOFF
OPEN and `make release` SIGNOFF FAIL, on the goal of lane-moving rates
(2.000 copies a cycle against 3.0). Its runs are kept in
[runs/release_1.0.txt](runs/release_1.0.txt).

## Building and testing

The test command is

    make test

which runs the self-checking testbench's twelve runs on the RTL in the
simulator and ends in `N passed, N failed`. `make signoff` runs the flow
from synthesis to GDS, the project's layout, scan and reset checks, the
sign-off command and the one-row IR case; `make ir-offsets` runs the IR
case at the other offsets of the bump array, and `make clock-report` the
clock and hold-buffer figures; `make release` runs the sign-off
command with its release bars on the same layout, and `make handoff` builds
and checks the hand-off views (GDS, LEF, Liberty and SDC at SS, TT and FF,
netlist, SPEF). `make ci` runs what CI runs. The other targets are listed
in [runs/README.rst](runs/README.rst). Stages are redone when the content
of their inputs changes, and `build/` may be a link to a cache folder.

## Tools

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, OpenSTA, KLayout, Verilator, rumur for `make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs the block off. Synthesis, place and route, simulation and
equivalence run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step each one runs.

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
- [runs/README.rst](runs/README.rst): every run that decided something,
  with its record.

# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and 99,677 standard cells
after synthesis. **The block is not signed off.** It misses the required
rate for groups whose last row is partial: groups of 7, 8, 10 and 11
untunneled copies reach 2.333 to 2.750 copies a cycle against 3.0, and
groups of 4 and 5 tunneled copies 1.000 and 1.250 against 1.5. The six
sign-off goals that hold these rates stand in
[signoff/pending](signoff/pending). Release 1.2 (commit 8f69d72, layout
R54) is the release of record. With the current limits, a rebuild of it in
one clean checkout of commit 71a7b0f, which repeated R54 in every recorded
figure, ended in SIGNOFF OPEN in `make signoff`, with the six rate goals as
its only open items, and in SIGNOFF FAIL in `make release`, which allows
nothing open. With the limits of its time, which held the rate for groups
of six and the peak workload only, both runs ended in SIGNOFF PASS. Release
1.2 keeps release 1.1's netlist and outline and rebuilds the clock tree,
scan order and hold repair: 4,383 hold buffers against 13,200, 32.1 ps of
skew at SS against 70.4 ps, and port registers within 12.6 ps of their mean
against 28.9 ps. It misses one of its own aims, the clock network power
(9.47 mW against R19's 9.42 mW), and the block's margin of no global-route
overflow before detailed routing. Open items are listed under Status.

![Routed design](runs/routed.png)

The picture shows the routed strip of layout R54, release 1.2 (611 x 122 um
core): lane 0, the center with the header store, edit banks and group
table, then lanes 1 and 2, from west to east. Headers enter on the north
edge and copies leave on the south edge.

## Targets

Figures of release 1.2 come from its release runs of commit 8f69d72, layout
R54, in one clean checkout with the locked limits beside it
([runs/release_1.2.txt](runs/release_1.2.txt), [runs/signoff.csv](runs/signoff.csv)),
and its verdicts with the current limits from the same runs of commit
71a7b0f, which rebuilt R54 ([runs/signoff_rates.txt](runs/signoff_rates.txt));
its clock and hold-buffer figures come from `make clock-report` and `make
check-layout` on R54 ([runs/layout_r53.rst](runs/layout_r53.rst), sections 6
and 7). Figures of release 1.1 come from its release runs of commit
6451cea, layout R19 ([runs/release_1.1.txt](runs/release_1.1.txt)), with
its clock and hold figures and its clock power from a rebuild of the same
commit, which repeated R19 in every figure read
([runs/layout_r20_r40.rst](runs/layout_r20_r40.rst)). The last column gives
release 1.0 (commit 1983a43, layout R12).

| Target | Specification or aim | Release 1.2 (8f69d72, R54) | Release 1.1 (6451cea, R19) | Release 1.0 (1983a43, R12) |
|---|---|---|---|---|
| Untunneled copies a cycle, groups of six or more | 3.0 or more | 3.000 at 6, 9 and 12; **missed** at 7 (2.333), 8 (2.667), 10 (2.500) and 11 (2.750) (bench `untunneled` and `sweep`) | same | same |
| Tunneled copies a cycle, groups of three or more | 1.5 or more | 1.500 at 3 and 6 and at the peak workload; **missed** at 4 (1.000) and 5 (1.250) (bench `workload` and `sweep`) | same | same |
| First copy latency without contention | 12 cycles or fewer | 10 in an empty block (bench `latency`) | 10 | 10 |
| Copies a cycle, queues moving between lanes (goal) | 3.0 or more | 3.000 at 6, 9, 12 and 15 (bench `alternate`); other orders open, see Status | 3.000 | 2.000 at 6 |
| Setup slack at SS, 909 ps | 0 ps; block margin 24.7 ps or more | +39.5 ps | +40.8 ps | +36.4 ps |
| Hold slack at FF | 0 ps; 6 ps or more for flat timing | +12.7 ps | +10.1 ps | +10.3 ps |
| Port registers off their mean clock arrival | 30 ps or less at SS and FF; aim 15 ps | 12.6 ps, 11.9 ps | 28.9 ps, 27.0 ps | 13.6 ps, 17.8 ps |
| Skew at the flops, SS and FF | aim 40 ps or less at SS | 32.1 ps, 32.8 ps | 70.4 ps, 63.0 ps | 36.5 ps, 29.6 ps |
| Hold buffers, all | aim 6,600 or fewer | 4,383 | 13,200 | 8,516 |
| Hold buffers on output-port paths | aim 100 or fewer | 69 | 4,815 | 7 |
| Hold buffers, other classes: SRAM in, SRAM out, input port, scan, flop data, other | aim no more than R19 | 390, 120, 1,449, 1,254, 1,096, 5 | 1,137, 169, 2,511, 3,057, 1,275, 236 | - |
| Clock buffers (without the 11 SRAM clock buffers) | aim fewer than 2,715 | 2,423, and 2 delay buffers ahead of port clock gates | 2,715 | 2,168 |
| Clock network power, TT | aim below R19's | 9.47 mW (aim missed by 0.05 mW) | 9.42 mW | 9.84 mW |
| Placed cells | - | 124,556 | 132,504 | 118,268 |
| Starting utilization in the frozen outline | 46% at the freeze | 48.96% (52.2% routed) | 48.96% (52.8% routed) | 46.68% (49.7% routed) |
| Aspect ratio and die | about 5:1, 77,788 um2 or less | 5.01, 615.60 x 126.36 um = 77,787 um2 | same | same |
| SLVT share of cells | 32% or less | 5.89% of cells, 2.83% of area | 5.30%, 2.40% | 4.05%, 1.84% |
| Scan chains | 32, balanced within one flop | 32 of 1,252 to 1,253 flops, shift passes | same | 1,162 to 1,163 |
| Signals on M1 to M7, power on M8 and M9 | as stated | as stated, no router violation, sign-off DRC passes on its sampled windows | same | same |
| Global-route overflow before detailed routing | none (block margin) | 3,478 tracks (missed; the router clears it) | 934 (missed) | not read on this count |
| Power at the peak workload, TT | estimate; aim below R19's | 126.03 mW | 127.45 mW | 125.43 mW |
| Static IR drop, two bump rows | 2.4% or less; block aim 2.16% | 1.88% VDD, 1.76% VSS | 1.80% VDD, 1.71% VSS | 1.93%, 1.87% |
| Static IR drop, two rows at other offsets | 2.4% or less | every case passes; worst 2.38% VDD, 16.6 mV (x shift, rows at y = 59 and 109 um) | worst 2.60% VDD, over the limit (x shift, rows at y = 59 and 109 um) | not run |
| Static IR drop, single row at y = 25 um | figure for integration | 3.78% VDD, 3.17% VSS | 3.86% VDD, 3.17% VSS | 3.72%, 3.30% |
| Coverage of the RTL | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 99.5%, 98.7% | 99.4%, 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% (the group table clock survives, see Status) | 93.3%, 90.0% | 96.7%, 100% |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 99 checks pass, 33 damaged copies rejected | 99 checks, 33 copies | 71 checks, 28 copies |
| Sign-off at 1.1 GHz | SIGNOFF PASS | `make signoff`: **SIGNOFF OPEN**, 27 passed, 6 rate goals open (current limits, 71a7b0f); SIGNOFF PASS, 28 passed (limits of 8f69d72) | SIGNOFF PASS, 28 passed (limits of 6451cea) | SIGNOFF OPEN |
| Sign-off with the release bars | SIGNOFF PASS | `make release`: **SIGNOFF FAIL**, 28 passed, goals failed (current limits, 71a7b0f); SIGNOFF PASS, 29 passed (limits of 8f69d72) | SIGNOFF PASS, 29 passed (limits of 6451cea) | SIGNOFF FAIL |

## Status

Layout R54 of release 1.2 is the layout of record. The block is not signed
off, because it misses the required rate for groups with a partial last
row. The open items are these:

- Repeated packets to a group of six or more untunneled copies, or three or
  more tunneled ones, must sustain 3.0 or 1.5 copies a cycle. Groups of 7,
  8, 10 and 11 untunneled copies reach 2.333, 2.667, 2.500 and 2.750, and
  groups of 4 and 5 tunneled copies 1.000 and 1.250. Each lane's edit bank
  holds only its own copies and a group's start lane is fixed, so a partial
  last row loads one lane with `ceil(n / 3)` copies of every packet
  (specification section 5.1). The six sign-off goals stand in
  [signoff/pending](signoff/pending).

- R54's clock network draws 9.47 mW at TT against R19's 9.42 mW (R53:
  9.60 mW, R52: 9.57 mW). The routed balance's power recovery puts 1,506
  of the tree's buffers in RVT where the balance holds; the whole tree in
  RVT drew 9.21 mW but left 48.3 ps of skew and +6.1 ps of flow setup
  (trial T9). Trees of two buffer sizes without `BUFx24` (R42), of R19's
  one size (R43) and with a slew aim of 50 ps (R44) did not reach R19's
  figure either ([runs/layout_r41_r52.rst](runs/layout_r41_r52.rst),
  [runs/layout_r53.rst](runs/layout_r53.rst), section 6).
- Global routing overflows by 3,478 tracks before detailed routing in R54
  (R19: 934), on the horizontal layers M2, M4 and M6 in the centre of the
  strip, and the router clears it with no violation. The block's margin of
  no overflow before detailed routing is not met, and no change was tried
  for it in release 1.2.
- The clock structure is the tree builder's tree, with the port clock
  gates matched after its repair and the routed balance of
  `flow/clock_balance.tcl`. The planned trunk was read at its cause (trial
  T6: its taps take 0 to 2,378 sinks by stretch of the strip) and is not
  used; no structure of the project's own stands above the tree builder.
- The drop at every two-row offset of the bump array meets the 2.4% limit
  on R54, but the x shift with rows at y = 59 and 109 um reads 2.38% on
  VDD (16.6 mV against 16.8 mV), at lane 0's output clock buffer in the
  south-west corner, with little margin on power figures that are
  estimates; on R19 it read 2.60%. The grid has not been changed for it,
  and [doc/integration.rst](doc/integration.rst), section 9, asks the top
  level to prefer the planned offset.
- Orders of lane-moving queues other than the alternate run's stay below
  3.0 copies a cycle: the reverse order of 15 copies (2.500, a lane share of
  five rows goes in row order), 32% of drawn orders of 15 and 15% of the
  six-copy orders (lowest 2.573). Specification section 5 lists them;
  entry buffers of five rows would take the fifteen-copy orders into the
  sort.
- The single bump row: 3.78% on VDD and 3.17% on VSS in R54, over the 2.4%
  limit, so two rows over the outline stay a condition of integration.
- The sign-off mutation run of release 1.2 caught 29 of 30 drawn mutants
  and all 20 in control logic. The survivor is the group table's inverted
  macro clock, equivalent at the ports in cycle simulation and not proved
  so ([tb/README.rst](tb/README.rst), section 6.6); the bench is locked, so
  a case that would catch it is not added.

## Releases

**Release 1.2** is commit 8f69d72, layout R54, and the release of record.
With the current limits it gives SIGNOFF OPEN and SIGNOFF FAIL on the rate
goals of groups with a partial last row
([runs/signoff_rates.txt](runs/signoff_rates.txt)). It keeps release
1.1's netlist, outline and floorplan and rebuilds the clock tree, the scan order and the hold repair: the tree builder's tree
with LVT buffers of three sizes, scan chains ordered by clock leaf, hold
repaired once on extracted wires, port clock gates matched to their
branches after the tree's repair, and the routed clock balance, which
after detailed routing changes the flavour of the tree's cells to bring
the arrivals together and, where that holds, puts buffers in RVT. In one
clean checkout with the locked limits beside it, `make signoff RECORD=1`
ran the flow, the project's layout, scan and reset checks (all passing),
the sign-off command (SIGNOFF PASS, 28 passed, lock judged) and the
one-row IR case, and `make release` ran the sign-off command with
`--release` on the same build (SIGNOFF PASS, 29 passed, the record check passing 59 of 59 items). `make handoff` built every
view and passed its 99 checks, `make handoff-bad` rejected all 33 damaged
copies, each on its own fault, and the five other two-row offsets of the
bump array ran on the same build. Its runs are kept in
[runs/release_1.2.txt](runs/release_1.2.txt) and
[runs/layout_r53.rst](runs/layout_r53.rst). The earlier candidates R38
(commit ec27624, setup margin missed), R52 (commit 70c1383, skew and port
aims missed) and R53 (commit b732fe4, which passed its release runs but
missed the clock power and two hold-buffer aims, and met setup by 0.02 ps)
are recorded in [runs/signoff_r38.txt](runs/signoff_r38.txt),
[runs/layout_r41_r52.rst](runs/layout_r41_r52.rst) and
[runs/signoff_r53.txt](runs/signoff_r53.txt).

**Release 1.1** is commit 6451cea, layout R19. It brings in the lanes that
sort each packet's rows at issue, with a fourth header slot, packets to
free queues in row order, and port buffers kept through every repair. In
one clean checkout with the locked limits beside it, `make signoff
RECORD=1` ran the flow, the project's layout, scan and reset checks (all
passing), the sign-off command (SIGNOFF PASS, 28 passed, lock judged) and
the one-row IR case, and `make release` ran the sign-off command with
`--release` on the same build (SIGNOFF PASS, 29 passed, the recorded
figures within 2%). `make handoff` built every view and passed its 99
checks, and `make handoff-bad` rejected all 33 damaged copies. Commits
after 6451cea change the layout flow, so release 1.1 is rebuilt from a
checkout of commit 6451cea, not from main. Its runs are kept in
[runs/release_1.1.txt](runs/release_1.1.txt).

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

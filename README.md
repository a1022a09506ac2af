# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and 99,677 standard cells
after synthesis. **Release 1.1 (commit 6451cea, layout R19) is signed
off:** in one clean checkout with the locked limits beside it, `make
signoff` and `make release` both ended in SIGNOFF PASS. Open items that no
sign-off check holds are listed under Status.

![Routed design](runs/routed.png)

The picture shows the routed strip of layout R19, release 1.1 (611 x 122 um
core): lane 0, the center with the header store, edit banks and group
table, then lanes 1 and 2, from west to east. Headers enter on the north
edge and copies leave on the south edge.

## Targets

Figures of release 1.1 come from the release runs of commit 6451cea, layout
R19, in one clean checkout with the locked limits beside it
([runs/release_1.1.txt](runs/release_1.1.txt)); the last column gives
release 1.0 (commit 1983a43, layout R12) for comparison.

| Target | Specification | Release 1.1 (6451cea, R19) | Release 1.0 (R12) |
|---|---|---|---|
| Untunneled copies a cycle, groups of 6 | 3.0 or more | 3.000 (bench `untunneled`) | 3.000 |
| Tunneled copies a cycle, peak workload | 1.5 or more | 1.500 (bench `workload`) | 1.500 |
| First copy latency | 12 cycles or fewer | 10, also behind a packet to other queues (bench `latency`) | 10 |
| Copies a cycle, queues moving between lanes (goal) | 3.0 or more | 3.000 at 6, 9, 12 and 15 (bench `alternate`); other orders open, see Status | 2.000 at 6 |
| Setup slack at SS, 909 ps | 0 ps; block margin 24.7 ps or more | +40.8 ps | +36.4 ps |
| Hold slack at FF | 0 ps; 6 ps or more for flat timing | +10.1 ps | +10.3 ps |
| Port registers off their mean clock arrival | 30 ps or less at SS and FF | 28.9 ps, 27.0 ps | 13.6 ps, 17.8 ps |
| Starting utilization in the frozen outline | 46% at the freeze | 48.96% (52.8% routed) | 46.68% (49.7% routed) |
| Aspect ratio and die | about 5:1, 77,788 um2 or less | 5.01, 615.60 x 126.36 um = 77,787 um2 | same |
| SLVT share of cells | 32% or less | 5.30% of cells, 2.40% of area | 4.05%, 1.84% |
| Scan chains | 32, balanced within one flop | 32 of 1,252 to 1,253 flops, shift passes | 1,162 to 1,163 |
| Signals on M1 to M7, power on M8 and M9 | as stated | as stated, no router violation, sign-off DRC passes on its sampled windows | same |
| Power at the peak workload, TT | estimate | 127.4 mW | 125.4 mW |
| Static IR drop, two bump rows | 2.4% or less; block aim 2.16% | 1.80% VDD, 1.71% VSS | 1.93%, 1.87% |
| Static IR drop, single row at y = 25 um | figure for integration | 3.86% VDD, 3.17% VSS | 3.72%, 3.30% |
| Coverage of the RTL | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 99.4%, 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (survivors covered since, see Status) | 96.7%, 100% |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built, 99 checks pass, 33 damaged copies rejected | 71 checks, 28 copies |
| Sign-off at 1.1 GHz | SIGNOFF PASS | `make signoff`: SIGNOFF PASS, 28 passed | SIGNOFF OPEN |
| Sign-off with the release bars | SIGNOFF PASS | `make release`: SIGNOFF PASS, 29 passed | SIGNOFF FAIL |

## Status

Layout R19 of release 1.1 is the layout of record. Its open items are these:

- Orders of lane-moving queues other than the alternate run's stay below
  3.0 copies a cycle: the reverse order of 15 copies (2.500, a lane share of
  five rows goes in row order), 32% of drawn orders of 15 and 15% of the
  six-copy orders (lowest 2.573). Specification section 5 lists them;
  entry buffers of five rows would take the fifteen-copy orders into the
  sort.
- The single bump row: 3.86% on VDD and 3.17% on VSS, over the 2.4% limit,
  so two rows over the outline stay a condition of integration.
- The clock tree of R19 has 70.4 ps of skew at SS (36.5 ps in R12), and 4,815
  hold buffers on paths to the output ports; lane 0's port registers are
  clocked 28 ps after the others, inside the 30 ps window
  ([runs/layout_r14_r19.rst](runs/layout_r14_r19.rst)).
- The release run left three mutants of the row-order logic alive, and the
  bench's order run (commits f946986 and 99680e4) now catches each of them
  on copies of the RTL; the sign-off mutation run has not been repeated. The
  group table clock mutant survives, its equivalence argued, not proved.
- The planned clock trunk is not used (trial T5).

## Releases

**Release 1.1** is commit 6451cea, layout R19. It brings in the lanes that
sort each packet's rows at issue, with a fourth header slot, packets to free
queues in row order, and port buffers kept through every repair. In one
clean checkout with the locked limits beside it, `make signoff RECORD=1`
ran the flow, the project's layout, scan and reset checks (all passing), the
sign-off command (SIGNOFF PASS, 28 passed, lock judged) and the one-row IR
case, and `make release` ran the sign-off command with `--release` on the
same build (SIGNOFF PASS, 29 passed, the recorded figures within 2%).
`make handoff` built every view and passed its 99 checks, and
`make handoff-bad` rejected all 33 damaged copies.
Commits after 6451cea add records, documents and bench cases, and pass
each corner's Liberty list to the hand-off scripts from make, which gives
the same views; none changes a file that the layout flow reads.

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
sign-off command and the one-row IR case; `make release` runs the sign-off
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

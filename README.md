# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and about 88,000 cells after
synthesis.

![Routed design](runs/routed.png)

The picture shows the routed strip (611 x 122 um core, run R9): lane 0, the
center with the header store, edit banks and group table, then lanes 1 and
2, from west to east. Headers enter on the north edge and copies leave on
the south edge.

## Status

The full design has been taken through the clock tree, routing and the GDS,
and the whole sign-off command has been run on it. The RTL is frozen at
commit 907935c and the outline is fixed (doc/specification.rst, section
11.2). The block is **not signed off**. The full run of the routed layout
passed 24 checks and ended in SIGNOFF FAIL: clocks, sdc, constrained and
exceptions ended in errors because the command's timing audit of the
functional mode did not finish within its time limit, and the record check
found no `runs/signoff.csv`, which a later run of the main checks with
`--record` wrote. The
four timing items stand in `signoff/pending` as `tool:` rows, with the
project's own checks that stand in for them (runs/routing_r6_r9.rst,
section 4). Open design items are the rate of alternating groups of 12
whose queues change lanes (2.824 copies a cycle) and the one-row IR case. Figures below name the commit and the run that gave them. Runs are
recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Untunneled copies a cycle, groups of 6 | 3.0 or more | 3.000 | 907935c, bench `test=untunneled` |
| Tunneled copies a cycle, peak workload | 1.5 or more | 1.500 | 907935c, bench `test=workload` |
| First copy latency | 12 cycles or fewer | 10 | 907935c, bench `test=latency` |
| Copies a cycle, queues moving between lanes | near 3.0 | 3.000 for groups of 6; 2.824 for groups of 12 (open) | 907935c, bench `test=alternate` and a trial run |
| Setup slack at SS, 909 ps | 0 ps or more | +24.7 ps (FF +202 ps) | 8e264a3, sign-off of R7 (the DEF of R9) |
| Hold slack at FF | 0 ps or more | +1.7 ps (SS +14.5 ps) | 8e264a3, sign-off of R7 (the DEF of R9) |
| Port registers off their mean clock arrival | 30 ps or less at SS and FF | 24.6 ps, 25.7 ps | 13777d0, R9, `make check-layout` |
| Starting utilization | 46% | 46.00% (50.1% routed) | 13777d0, run R9 |
| Aspect ratio | about 5:1 | 5.01 (611.28 x 122.04 um core, 615.60 x 126.36 um die) | 13777d0, run R9 |
| SLVT share of cells | 32% or less | 3.32% of cells, 1.61% of area | 13777d0, R9, `make check-layout` |
| Scan chains | 32, balanced within one flop | 32 of 1,131 to 1,132 flops, shift passes | 13777d0, R9, `make scan-sim` |
| Signals on M1 to M7, power on M8 and M9 | as stated | as stated, no router or DRC violation | 8e264a3, sign-off of R7 (the DEF of R9) |
| Static IR drop at the workload's power (127 mW) | 2.4% or less | 2.32% with two bump rows; 4.87% with the single row at y = 25 um | 8e264a3, sign-off of R7 (the DEF of R9); 13777d0, one-row run of R9 |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.6% of branches | 8e264a3, sign-off of R7 (the DEF of R9) |
| Sign-off at 1.1 GHz | SIGNOFF PASS | SIGNOFF FAIL: 24 passed, 4 timing items ended on a time-out (`tool:` rows in `signoff/pending`); figures since recorded in `runs/signoff.csv` (21f6d9a, run of the main checks) | 8e264a3, sign-off of R7 (the DEF of R9) |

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above from a clean checkout, then the sign-off command and the one-row IR case |
| `make equiv`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | early sign-off on the placed design |
| `make signoff-quick` | sign-off groups lock, design, bench, coverage and mutants |
| `make ci` | everything that CI runs (`.ci/run`) |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a cache folder.

## Tools

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD and KLayout, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off. Synthesis,
place and route, simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) names, with their versions and the
step each one runs.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline,
  memories, throughput, ordering, clocking, scan, floorplan, power grid.
- [doc/interface.rst](doc/interface.rst): ports, formats, edits, ordering
  and the outcome of every contention.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan,
  their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip's
  top-level owner.
- [tb/README.rst](tb/README.rst): the testbench and its runs.

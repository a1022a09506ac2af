# Barinas-MRE

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a switch. It takes each multicast packet's first 64 header
bytes and its descriptor from the ingress lookup, and sends every copy of the
packet, with its VLAN, MAC and VXLAN edits, to the egress queue manager on
one of three copy lanes, in packet order for each of 16 queues and within
the credits that each queue returns. It is one flat block, `barinas_mre`, in
ASAP7 at 1.1 GHz (909 ps), with 11 SRAM macros and about 88,000 cells after
synthesis.

![Placed design](runs/placed.png)

The picture shows the placed strip (611 x 122 um core): lane 0, the center
with the header store, edit banks and group table, then lanes 1 and 2, from
west to east. Headers enter on the north edge and copies leave on the south
edge.

## Status

The full design is synthesized and placed. Clock tree, routing, GDS and the
whole sign-off run are not done yet, so the block is **not signed off**.
Figures below name the commit and the run that gave them. Runs are recorded
in [runs/](runs/README.rst).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Untunneled copies a cycle, groups of 6 | 3.0 or more | 3.000 | 907935c, bench `test=untunneled` |
| Tunneled copies a cycle, peak workload | 1.5 or more | 1.500 | 907935c, bench `test=workload` |
| First copy latency | 12 cycles or fewer | 10 | 907935c, bench `test=latency` |
| Copies a cycle, queues moving between lanes | near 3.0 | 3.000 | 907935c, bench `test=alternate` |
| Setup slack at SS, 909 ps | 0 ps or more | -28.3 ps after detailed placement (ideal clock) | 907935c, run R5 |
| Hold slack at FF | 0 ps or more | -6.9 ps after detailed placement (ideal clock, no hold repair yet) | 907935c, run R5 |
| Starting utilization | 46% | 45.96% | 907935c, run R5 |
| Aspect ratio | about 5:1 | 5.01 (611.3 x 122.0 um core, 615.5 x 126.4 um die) | 907935c, run R5 |
| SLVT share of cells | 32% or less | 4.1% after detailed placement | 907935c, run R5 |
| Scan chains | 32, balanced within one flop | 32 of 1,131 to 1,132 flops | 907935c, run R5 |
| Signals on M1 to M7, power on M8 and M9 | as stated | placement only, not routed | 907935c, run R5 |
| Static IR drop at the workload's power | 2.4% or less | not measured | |
| Sign-off at 1.1 GHz | SIGNOFF PASS | not run in full | |

Setup at placement is within 5% of the period. The last failing paths run
from lane 0's `cp_ready` pin to its own order counters (runs/placement_r5.rst).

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

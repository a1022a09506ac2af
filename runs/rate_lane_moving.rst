=================================================
Rate of queues that move between lanes: attempts
=================================================

The specification asks for three untunneled copies a cycle for groups of six
or more, and the sign-off goal ``bench_alternate_copies_per_cycle`` holds the
alternate run's lowest rate to 3.0. In that run two groups over the same
queues alternate, copy ``k`` of the second going to the queue of copy
``k + 1`` of the first, so that every queue moves one lane between packets.
The frozen RTL (commit 907935c) reached 2.000, 2.571 and 2.824
copies a cycle for groups of 6, 9 and 12. This record lists the attempts on
that rate, each measured in Verilator on a copy of the testbench whose extra
run takes the order of the second group for each case (300 packets, packets
40 to 259 measured, as in the alternate run).

1. Cause
========

A trace of the groups of 12 on the frozen RTL shows lane 0 idle for one
cycle while its next copy waits for the registered ``done`` pulse of the
copy before it to its queue on lane 2 (the hand-over of specification
section 6). Lane 0's front then held two copies, its ready dropped for a
cycle, and, since every queue of the next packet lay in the head packet's
mask, the issue rule passed the lost issue to all three lanes. The header
slots, the preparation stage and the header store's rate did not wait.

For groups of 6 and 9 the hand-over itself sets the rate. A chain of copies
can walk at most ``r - 1`` rows of one lane in a packet of ``3r`` copies and
make one hand-over of two cycles, so lanes that take their rows in row order
reach at least ``3r / (r + 1)``, and the reverse order reaches no more
(design review R3-2): 2.000, 2.250 and 2.400 at 6, 9 and 12 copies.

2. Attempts
===========

The following table gives each attempt and its rates for groups of 6, 9 and
12 in the alternate run's order, ``(k + 1) mod N``.

==  ============================================  =====================  =========================================
#   Change                                        Rates at 6, 9, 12      Outcome
==  ============================================  =====================  =========================================
0   frozen RTL                                    2.000, 2.571, 2.824    reference
1   one spare place behind the lane's waiting     2.000, 2.571, 3.000    review R3-1 showed an order of six that
    register                                                             needs two places
2   two spare places, a front of four copies      2.000, 2.571, 3.000    committed (d5de0ad); the order of R3-1
                                                                         reaches 2.672 at 6, held by the header
                                                                         slots
3   a lane output that sends a later one-beat     2.400, 2.769, 2.824    not taken; 3.0 would need two 609-bit
    copy ahead of a held one                      (3.000 at 12 with a    skid write paths a lane and a deeper
                                                  spare place)           buffer
4   attempt 2 with four header slots a lane       2.000, 2.571, 3.000    not taken; the order of R3-1 reaches
                                                                         3.000 at 6, for about 1,536 flops a lane
==  ============================================  =====================  =========================================

Attempts 1, 3 and 4 were prototypes outside the repository, measured with
the standard eleven runs passing.

3. Rows ordered at issue: model study
=====================================

The register-level model in ``model/rate`` follows the center, the lane
fronts, the header slots and the outputs for untunneled copies, and gives
the RTL's 22 measured rates within 0.0035 (``make rate-model``). In it the
center may sort each lane's rows of a packet before issue. The best simple
rule found sorts them by the issue slot that each row's queue had in the
packet before, ties in row order (the row rule). It needs the lane and slot
of each queue's last copy (64 flops for 16 queues), a 3-bit key and six
compares for up to four rows a lane, and entry buffers four rows deep. It
permutes a packet's copies within one lane only, so the issue rule and the
ordering argument of specification section 6 stand as written.

The rates below come from ``make rate-study`` at commit e1436e3
(``build/model/rate/tables.out``), at 6, 9 and 12 copies. The third column
assumes that a lane knows all of its rows at no cost. The last two read
every row of a packet in the lane before its first issue, as an entry
buffer would, with three or four header slots a lane.

============================  ===================  ===================  ===================  ===================
Queue of copy ``k`` of B      RTL, row order       row rule, free       read first, 3 slots  read first, 4 slots
============================  ===================  ===================  ===================  ===================
``k``, no queue moves         3.000, 3.000, 3.000  3.000, 3.000, 3.000  2.500, 3.000, 3.000  3.000, 3.000, 3.000
next lane in the same row     3.000, 3.000, 3.000  3.000, 3.000, 3.000  2.500, 3.000, 3.000  3.000, 3.000, 3.000
``(k + 1) mod N``             2.000, 2.571, 3.000  3.000, 3.000, 3.000  2.500, 3.000, 3.000  3.000, 3.000, 3.000
staircase                     2.672, 3.000, 3.000  2.667, 3.000, 3.000  2.500, 3.000, 3.000  3.000, 3.000, 3.000
``N - 1 - k``, reverse        2.000, 2.250, 2.400  3.000, 3.000, 3.000  2.500, 3.000, 3.000  3.000, 3.000, 3.000
============================  ===================  ===================  ===================  ===================

Over every one of the 720 orders of B at 6 copies, and 300 random orders at
9 and 12, the share of orders at 3.000 is given in the following table.

=====  =========  ===============  ===================  ===================
N      RTL        row rule, free   read first, 3 slots  read first, 4 slots
=====  =========  ===============  ===================  ===================
6      11.4%      75.0%            0.0% (2.500 each)    85.0% (lowest 2.568)
9      49.3%      100%             100%                 100%
12     60.3%      100%             100%                 100%
=====  =========  ===============  ===================  ===================

At 9 and 12 copies the row rule meets the goal for every order tried. At 6
copies reading the rows first adds a cycle to the header slot loop, so three
slots give 2.500 for every order, below the 3.000 that queues keeping their
lanes reach today. A fourth slot a lane, about 1,536 flops, restores 3.000
for every named order and for 85% of the orders. A search over the next
packet's orders reaches the rest only with five slots and places. One
register stage after the sort keeps every named rate but the staircase at
6 (2.705), and two stages cut 6 and 9 copies to 2.400 and 2.571
(``build/model/rate/delay.out``).

No such center has been designed. The models leave out tunneled copies,
credits below the ample case, ``cp_ready`` held low, partial rows, groups of
more than 12 copies, the next-packet bypass of mixed groups, and area and
timing.

4. Trial R13: lanes that sort their rows
========================================

The row rule was built into the RTL on a branch, ``row-order``, as commits
8179346 (RTL) and 36cb62e (specification), with the pending row removed in
1917b3b. The scheduler keeps the lane and slot of each queue's last copy and
hands each lane its keys. Each lane reads all of a packet's rows into an
entry buffer of four rows before the first issues, takes them in the order
of the keys, and has a fourth header slot. A lane share of more than four
rows, and a packet that starts in an empty block, go in row order, which
keeps the first-copy latency at 10 cycles. The branch is kept in the
project's history by a merge that takes none of its changes, so main still
builds release 1.0's design.

The bench of commit 8179346 passed its 11 runs and the four-state reset and
stall runs, and gave the rates in the following table.

=====================================  ===================  ===================
Order of B                             RTL of release 1.0   RTL of 8179346
=====================================  ===================  ===================
``(k + 1) mod N``, the alternate run   2.000, 2.571, 3.000  3.000, 3.000, 3.000
staircase                              2.672, 3.000, 3.000  3.000, 3.000, 3.000
``N - 1 - k``, reverse                 2.000, 2.250, 2.400  3.000, 3.000, 3.000
all 720 orders at 6, share at 3.000    11.4%                85.0%
300 orders at 9 and at 12              49.3%, 60.3%         100%, 100%
=====================================  ===================  ===================

Synthesis gave 99,255 cells and 39,512 flops, against 91,942 and 37,205.
Of the new flops, 1,536 are the fourth header slots. Layout R13, made by
``make signoff RECORD=1`` in a clean checkout of commit 1917b3b, routed with
0 violations at +37.2 ps of setup and +9.5 ps of hold in the flow's final
report, and 126,174 cells. The target's layout, scan and reset checks and
its one-row IR case passed, and its sign-off run ended in SIGNOFF FAIL with
26 checks passed and electrical failed (``runs/signoff_r13.txt``), so the
target failed. The run's main figures are given in the
following table beside those of release 1.0.

==========================================  ==============  ==============
Figure                                      R12, 1.0        R13
==========================================  ==============  ==============
goal ``bench_alternate_copies_per_cycle``   2.000, open     3.000, passes
setup slack at SS                           +36.4 ps        +47.4 ps
hold slack at FF                            +10.3 ps        +8.5 ps
placed cells                                118,268         126,174
power of the workload at TT                 125.43 mW       126.38 mW
IR drop, two bump rows                      1.93%           1.71%
IR drop, single row at y = 25 um, VDD, VSS  3.72%, 3.30%    3.80%, 3.15%
mutants caught, all and control             96.7%, 100%     96.7%, 95.0%
lines and branches covered                  99.4%, 98.6%    99.4%, 98.6%
==========================================  ==============  ==============

Two faults keep the trial out of main:

* The cells that it adds raise the starting utilization in the outline
  fixed at RTL freeze from 46.68% in R12 to 48.67%, and the placement check
  of CI fails it against the specification's 46% (the clean-clone CI run of
  commit 1917b3b). The outline cannot grow, since the die area is held to
  77,788 um2, so the change must cost less area, for example by keeping the
  fourth header slot's 512 bits in a smaller store.
* Timing repair in the routed design replaced the input buffer of
  ``cp_ready[0]`` with a gate that reads the port directly (``remap23536``
  in the routed netlist), which the electrical check's port-buffer item
  fails. The port buffers are kept through repair only as cells, not as the
  only loads of their port nets.

One control mutant of the new logic survives in R13's draw: ``long_q``
stuck at 1 in the other-place select of ``edit_fetch.sv`` line 364 (19 of
20 caught, above the bar of 14). The bench needs a case that catches it
before the trial can land.

5. Fifteen copies
=================

Before the alternate run took groups of 15, the cycle model was run on the
named orders at every size (``make rate-sizes``, ``model/rate/sizes.py``,
a few minutes on one thread). At 15 copies a lane's share is five rows, one
more than an entry buffer holds, so the RTL issues such a share in row
order, which is the model's ``in order`` rule. The rates of that rule are
given in the following table, against the row rule with entry buffers deep
enough for the share.

==============================  ======================  ======================
Order of B at 15 copies         In order (the RTL)      Row rule, five rows
==============================  ======================  ======================
``k``, no queue moves           3.000                   3.000
next lane in the same row       3.000                   3.000
``(k + 1) mod N``               3.000                   3.000
``N - 1 - k``, reverse          2.500                   3.000
==============================  ======================  ======================

So the alternate run's order reaches 3.0 at 15 without a deeper buffer, and
the reverse order needs five rows. The RTL of release 1.1 gives the same
rates: 3.000 for the alternate run at 15, and 2.500 for the reverse order
on a testbench of its own (specification section 5).

6. Standing
===========

Release 1.1 (commit 6451cea, layout R19) has the row-order lanes. Its
alternate run gives 3.000 at 6, 9, 12 and 15 copies, and the goal is met
in both release runs (``release_1.1.txt``). The reverse order of 15, 32% of
drawn orders of 15 and 15% of the six-copy orders stay below 3.0, and are
listed as open in specification section 5. Release 1.0 (layout R12) gave
2.000, 2.571 and 3.000 at 6, 9 and 12.

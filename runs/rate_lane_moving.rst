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

4. Standing
===========

With attempt 2 in the layout of record, the closing run gives 2.000 at 6,
2.571 at 9 and 3.000 at 12 copies, each at or above the bound of its order,
and the goal stays open in ``signoff/pending`` at 2.000. Every other rate of
the specification is met: 3.000 for groups of six that keep their lanes,
1.500 for the tunneled workload and a first-copy latency of 10 cycles.

=======================================
R5: scheduler and lane timing, 907935c
=======================================

R4 showed that the scheduler's place flags, the edit fetch and the lanes'
``cp_ready`` logic passed R3 with little margin. R5 shortened them in the
RTL and brought back the copies of the descriptor row select. Each variant
was placed with ``make place-detail`` on 8 threads, and each gave the same
figures when run again. Timing is at SS after detailed placement, with ideal
clocks.

1. Variants
===========

The variants are given in the following table, in the order in which they
were run.

======================================================  =============  ========  ========
Variant                                                 Select copies  WNS (ps)  TNS (ps)
======================================================  =============  ========  ========
R3, commit f62e74e                                      no             -36.2     -134
R4, commit 3cf0134                                      yes            -132.0    -2,228
scheduler entry and written flags, lane counters        yes            -44.7     -424
and the edit fetch's late read data                     yes            -34.1     -364
and credits from the issue registers, sequence numbers  yes            -28.3     -206
the same RTL without the select copies                  no             -50.0     -153
======================================================  =============  ========  ========

The scheduler's entry decision, place writes and written flags now start
from registers, not from the place-used flags through a 4:1 select and the
late allocation. Credits are counted from the issue registers, one cycle
after the grants, as before but without adders behind the grants. The edit
bank's read data arrives late from the north edge, so the choice between it
and the buffered fields is made first. In each lane ``cp_ready`` meets one
AND gate for each queue, and each counter's two next values are prepared
before it.

Three more variants of the lane's counters were tried and dropped: an XOR
form of the counter update (-105 ps), a second ``iss_ready`` flop for the
center (-60 ps), and an adder form of the held value (-163 ps). In each,
lane 0's output logic moved 100 to 150 um.

2. Failing paths
================

The final variant fails on 34 endpoints, all in lane 0, as the following
table shows.

========  =========  ==================================================
Slack     Endpoints  Path
========  =========  ==================================================
-28.3 ps  32         ``cp_ready[0]`` to lane 0's own emit counters
-14.7 ps  1          ``cp_ready[0]`` to lane 0's ``cp_valid``
-1.3 ps   1          lane 0's ``iss_ready`` to the edit fetch of lane 1
========  =========  ==================================================

Lane 0's column lies at the west end, but its order logic is drawn towards
the ``done`` pulses of lanes 1 and 2, about 280 um east of its pins. That
leaves about 190 ps for the wire after the 455 ps input budget. Keeping
lane 0's output stage near its pins, or counting a lane's own hand-offs one
cycle late like the other lanes', are the next steps.

3. Other figures
================

The placed design's other figures are given in the following table.

====================================  ==================================
Figure                                Value
====================================  ==================================
synthesized cells, flops              88,426, 36,209
core, die                             611.3 x 122.0 um, 615.5 x 126.4 um
starting utilization, aspect          45.96%, 5.01
utilization after detailed placement  47.6%
standard cells after repair           104,978, of which 4.1% SLVT
scan chains                           32 of 1,131 to 1,132 flops
global placement overflow             0.0996
worst hold at FF, ideal clock         -6.9 ps (no hold repair yet)
floorplan and scan check              80 passed, 0 failed
====================================  ==================================

The synthesized netlist and the RTL were proved equivalent, and the bench
passed its eleven runs with the same figures, plus 22 further random seeds.
Global routing, the clock tree, hold repair, the power grid check and IR
drop were not run on this placement.

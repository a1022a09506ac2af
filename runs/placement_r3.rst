==================================
R3: placement of commit f62e74e
==================================

R3 placed the three-lane design of commit f62e74e on the committed
floorplan, with ``make place place-detail`` on 8 threads. It is the first
run on RTL whose long paths had been shortened after R2. Timing is at SS
with the flow's constraints and ideal clocks.

1. Timing by step
=================

The following table gives setup timing after each placement step.

===============================  ========  ========  ===================
Step                             WNS (ps)  TNS (ps)  Utilization
===============================  ========  ========  ===================
global placement, before repair  -88.6     -3,491    45.95% at the start
timing repair                    -52.3     -226.9    -
detailed placement               -36.2     -133.8    47.8%
===============================  ========  ========  ===================

Placed timing is within 5% of the period (-45 ps). Only eight endpoints
fail after detailed placement, as listed below.

=========  ========  ===========================================================
Endpoints  Slack     Path
=========  ========  ===========================================================
7          -36.2 ps  descriptor store head row select (``low_q``) to ``head_q``,
                     through a buffer tree of 1,024 loads and the 256-way read
1          -0.7 ps   edit bank 1 read data to the edit fetch's queue decode
                     (``next_hit_q``)
=========  ========  ===========================================================

The head row select was already a registered one-hot code, but each of its
16 low bits drove one row of every group, 1,024 loads, and the repair tool
built a chain of eight buffers for it. Commit 3cf0134 gives each group of
16 rows its own copy of the low half, 240 more flops, so that each copy
drives 64 loads.

2. Other figures
================

The placed design's other figures are given in the following table.

=============================  =========================================
Figure                         Value
=============================  =========================================
core, die                      611.0 x 122.0 um, 615.5 x 126.4 um
standard cells after repair    103,501, of which 3.0% SLVT
tap cells                      9,092
scan chains                    32 of 1,125 to 1,126 flops, 36,031 flops
global placement overflow      0.0996
worst hold at FF, ideal clock  -7.0 ps, input register to a header store
                               macro's data pin (no hold repair yet)
floorplan and scan check       80 passed, 0 failed
=============================  =========================================

3. Not run
==========

Global routing, the clock tree, hold repair, the power grid check and IR
drop were not run on this placement. The SRAM timing views are typical
only, so the slack of paths through them is an estimate.

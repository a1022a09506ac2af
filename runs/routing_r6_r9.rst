==========================================
R6 to R9: clock tree, routing and GDS
==========================================

R6 to R9 took the netlist of commit 907935c from detailed placement through
the clock tree, global and detailed routing, filler cells and the GDS merge
(``make final``, 8 threads). Timing in this record is the flow's own final
report on extracted wires, at SS for setup and FF for hold. The sign-off
figures of the layout of record are in section 4.

1. Runs
=======

The runs are compared in the following table.

=====  ========  ===========================================  =========  ========  ============  =======
Run    Commit    Change                                       WNS (ps)   Hold      Hold buffers  DRT
=====  ========  ===========================================  =========  ========  ============  =======
R6     working   RVT tree, stock gates, hold margin 10 ps     -30.0      +3.2 ps   21,930        0
R7     working   LVT tree, gate copies, hold margin 4 ps      +34.5      +2.3 ps   16,741        0
R8     b7cc921   R7 with repair on extracted wires            +34.5      +2.3 ps   16,741        0
R9     13777d0   R8 with the outline frozen                   +34.5      +2.3 ps   16,741        0
=====  ========  ===========================================  =========  ========  ============  =======

R6 and R7 ran from the working tree before b7cc921. R6 had RVT tree
buffers, no gate copies and SRAM clock pins hung by the leaf driver's
distance; R7 had the settings that b7cc921 and f2802a4 committed, without
the hook after detailed routing. DRT is
the detailed router's count of violations at the end of routing. The hold
buffers of R7 to R9 are 11,909 from the tree step and 4,832 from global
routing.

2. Cause and fix
================

In R6 the tree builder put each clock gate high in the tree, above the
registers that it gates. The gate of lane 0's port register was clocked
298 ps before that register (report_clock_skew in the final report), so its
enable, which ``cp_ready[0]`` drives through two gates, missed setup by
30 ps. The tree was also slow: 493 to 521 ps of insertion with RVT
``BUFx12f`` buffers, and the 5% derates on that much clock path spread the
registers by 105 ps in the timer's view, which cost 21,930 hold buffers at
a 10 ps margin.

R7 let the tree builder copy clock gates down to groups of their registers,
which clocks each copy later, and took LVT buffers for the tree. Insertion
fell to 381 to 400 ps, setup met with 34.5 ps to spare, and the hold margin
of 4 ps, with the repair on extracted wires after routing, cut the hold
buffers to 16,741. R8 added that repair as a hook after detailed routing; it
found nothing to repair, and R8 repeated R7 exactly. R9 fixed the outline at
the size that sizing had given, and its DEF and routed netlist are the same
as R7's byte for byte. R9 is the layout of record.

3. Layout of record
===================

The figures of R9 are given in the following table. The outline, Vt and
clock figures are from ``make check-layout`` on the routed DEF and SPEF.

=======================================  =========================================
Figure                                   Value
=======================================  =========================================
die, core                                615.60 x 126.36 um, 611.28 x 122.04 um
utilization, starting and routed         46.00%, 50.14% (without taps and fillers)
standard cells (no fill, tap, decap)     124,568, of which 3.32% SLVT (1.61% of area)
clock buffers                            3,089, 9 to 11 stages
flop insertion at SS, at FF              369 to 425 ps, 220 to 257 ps
flop skew at SS, at FF                   55.4 ps, 37.1 ps
SRAM clock pins at SS                    402 to 461 ps
port registers off their mean, SS, FF    24.6 ps, 25.7 ps (limit 30 ps)
global route overflow at the end         474 tracks on 459 edges, none short
detailed route violations                0
scan chains                              32 of 1,131 to 1,132 flops, shift passes
=======================================  =========================================

Global routing ended with some overflow, which detailed routing then
resolved without a violation. The kit has no antenna rules and no metal
density rules, so no diodes and no metal fill were added. Filler and decap
cells fill every row, and the SRAMs stand in the GDS as empty cells. The tunnel banks of lanes 0 and 2 are clocked
up to 71 ps after the flop mean, because the nearest leaf of plain registers
lies about 115 um from their clock pins. Hold repair on their inputs covers
that, at the price of buffers.

4. Sign-off
===========

The first full sign-off run (``signoff_r7.txt``) read layout R7, which is
the DEF of R9. It passed 24 checks, among them slack, electrical, routing,
DRC, LVS, power, IR, gate-level simulation, equivalence and mutants. Its
main figures are given in the following table.

==================================  ==============================
Figure                              Value
==================================  ==============================
setup slack, func at SS and FF      +24.7 ps, +202.4 ps
hold slack, func at FF and SS       +1.7 ps, +14.5 ps
power of the peak workload (TT)     127.0 mW, of which SRAMs 77.1
static IR drop, two bump rows       2.32% (16.3 mV), limit 2.4%
static IR drop, one row (DR-9)      4.87% VDD, 3.60% VSS
coverage, lines and branches        99.4%, 98.6%
mutants, all and control            93.3%, 100%
DRC and router violations           0 and 0 (134,559 stock markers)
==================================  ==============================

The checks clocks, sdc, constrained and exceptions ended in errors, because
sign-off's timing audit of func at SS did not end within its 60-minute
limit. A trial that gave the port budgets as numbers instead of a reference
pin (commits a89362e and 8e55fbf) did not end within 60 minutes either, so
the audit is slow on this design as such. The numbers also left the worst
setup path 13 ps easier (37.6 ps against 24.7 ps), so commit 21f6d9a went
back to the reference pin. The configuration now doubles the time-outs
(``patience = 2``) for the next full run. The four items stand in
``signoff/pending`` as ``tool:`` rows.

The record check failed for want of ``runs/signoff.csv``. The figures in
that file come from a run of the checks size, placement, coverage, bench,
slack, power, IR, electrical, parasitics and corners with ``--record`` on
the same layout at commit 21f6d9a (``signoff_record.txt``).

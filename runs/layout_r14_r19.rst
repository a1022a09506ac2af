=====================================
Layouts R14 to R19, release 1.1
=====================================

Release 1.1 brings the row-order lanes into the frozen outline. Layouts R14
to R18 ran the flow on the RTL and flow of the commits below in the main
build, each from synthesis, and R19 is the release layout, made from a
clean checkout of the release commit by ``make signoff RECORD=1``. The
figures are those of the flow's final report at SS (setup) and FF (hold)
on extracted wires, with the flow's constraints.

1. Runs
=======

The runs are given in the following table. Overflow is the count of tracks
over the global router's adjusted capacity after its last pass, which the
detailed router cleared in every run.

=====  ================  =========  ========  ========  ========  ======================================
Run    RTL, flow         Setup      Hold      Overflow  Clock     Note
                                                        buffers
=====  ================  =========  ========  ========  ========  ======================================
R12    6983ac2           +37.1 ps   +10.8 ps  1181      2,168     release 1.0
R14    7228654, 5e28206  +29.9 ps   +12.0 ps  190       3,207     port buffers and port nets dont_touch
R15    f8c914b           -8.2 ps    +11.8 ps  2787      -         free packets in row order
R16    316ba59           +14.7 ps   +12.1 ps  356       3,477     keys in registers; +20.1 ps with a
                                                                  routed target of 35 ps
R17    trial             +11.3 ps   +12.3 ps  625       3,664     entry queue decoded; +11.0 ps at 35 ps
R18    trial             +35.4 ps   +12.1 ps  732       2,715     R17 with the port nets alone
                                                                  dont_touch, routed target 35 ps
R19    6451cea           +35.4 ps   +12.1 ps  725       2,715     release 1.1, clean checkout
=====  ================  =========  ========  ========  ========  ======================================

R17 ran the RTL of commit f06c709 on the flow of commit 3e2d899, which
marks both the port buffers and the port nets, and R18 the RTL and flow of
commit 88aff5f. Both were made on trial branches before those commits, and
R18's routed target was given on the command line to a rerun of the
routing stage. Every run ended with no
router violation, and with every signal port on its lone buffer at the
final check.

2. Port buffers
===============

In trial R13 the timing-driven global placement removed the input buffer of
``cp_ready[0]``, and the repair after the tree put an OR gate and a
rebuffer on its port net, which failed sign-off's ``port_buffers``. From
R14 on, a hook ahead of global placement buffers every signal port and
marks the port nets dont_touch, and the placement and final checks fail on
any port without its lone buffer.

R14 to R17 also marked the buffers themselves. That held them at the first
size (``BUFx3`` SLVT), and the tree builder then made 3,207 to 3,664 clock
buffers, against 2,715 with the port nets alone marked (R17 against R18, the
same netlist). R16's output ports also took 703 hold buffers. With the nets
alone marked, repair may resize a port buffer or turn it into a hold buffer
(``HB``), which the port check accepts as a buffer and sign-off accepted in
release 1.0 (16 input ports of R12).

3. Setup on the sort paths
==========================

The row order puts a sort into each edit fetch, from an entry's queue
through the key look-up, the rank compare and the front select into the
role registers, about 22 cells in 909 ps. R15 missed setup on it by 8 ps,
from a queue's seen flag through the select of its last lane and slot.
Commit 316ba59 holds each lane's keys in a register of their own, and
commit f06c709 keeps each entry's queue decoded, so that the look-up starts
with an AND at the flops. The routed repair had stopped after one round at
11 to 15 ps, since its target was 10 ps. With a target of 35 ps, above the
24.7 ps that the block must keep at sign-off, R16 went from 14.9 to 20.1 ps
and R18 from 12.3 to 35.4 ps.

4. Cells against R12
====================

The cells of the final layouts are given in the following table, from the
flow's final cell report. Hold buffers are counted by the path they serve
(``scripts/hold_census.py``).

=========================  ========  ========  ========
Figure                     R12       R16       R18, R19
=========================  ========  ========  ========
sequential cells           37,205    39,681    40,065
clock buffers              2,168     3,477     2,715
timing repair buffers      15,765    19,719    20,086
hold buffers, all          8,516     12,859    13,200
SRAM input                 182       340       1,137
SRAM output                1,347     3,503     169
input port                 3,054     3,674     2,511
output port                7         703       4,815
scan link                  2,344     3,616     3,057
flop data                  1,432     833       1,275
other                      150       190       236
=========================  ========  ========  ========

R18 and R19 hang 4,815 hold buffers on the paths to the output ports,
against 7 in R12. The port registers of lanes 1 and 2 are clocked up to
28 ps before those of lane 0 (section 5), which leaves their outputs short
of hold against the mean arrival; this reading was not checked path by path,
and the count is left open.

5. Release layout R19
=====================

R19 was made by ``make signoff RECORD=1`` in a clean checkout of commit
6451cea, and its final report equals R18's (+35.4 ps and +12.1 ps, the same
cell counts). Its sign-off figures are given in the following table against
R12, from the release runs of each (``release_1.1.txt``,
``release_1.0.txt``).

==================================  ====================  ====================
Figure                              R12 (release 1.0)     R19 (release 1.1)
==================================  ====================  ====================
setup slack at SS                   +36.4 ps              +40.8 ps
hold slack at FF                    +10.3 ps              +10.1 ps
cells, without taps and fill        118,268               132,504
flops                               37,205                40,065
clock buffers                       2,168                 2,715
hold buffers                        8,516                 13,200
flop insertion at SS                322 to 359 ps         367 to 438 ps
skew at flops, SS and FF            36.5 ps, 29.6 ps      70.4 ps, 63.0 ps
port registers off their mean       13.6 ps, 17.8 ps      28.9 ps, 27.0 ps
starting utilization                46.68%                48.96%
utilization after routing           49.7%                 52.8%
power at TT                         125.43 mW             127.45 mW
IR drop, two rows, VDD and VSS      1.93%, 1.87%          1.80%, 1.71%
IR drop, one row, VDD and VSS       3.72%, 3.30%          3.86%, 3.17%
==================================  ====================  ====================

The skew at the flops doubled against R12, and the port registers are
clocked at the edge of their 30 ps window. The tree builder was given the
same skew bound of 25 ps. The cause was not looked into before the release
run, and the skew is left open with the output-port hold buffers above.

=====================================================
Clock tree and hold repair of R19: causes
=====================================================

This record reads the clock tree and the hold buffers of layout R19
(release 1.1, commit 6451cea) before any change for release 1.2, against
R12 (release 1.0). The figures come from ``scripts/clock_report.tcl`` and
``scripts/hold_paths.py`` (``make clock-report`` runs both on a routed
build), run on the release databases with the flow's constraints
(``constraints/flow.sdc``, scan enable free, as repair saw the design):

- R19 routed: the release run's own extraction of the final layout, at SS
  and at FF.
- R19 after the tree: the database of the tree step (``4_cts``), with wires
  estimated from placement and the tree's wires priced on M5, as the tree
  builder and the repair after it saw them.
- R19 at global route: the tree step's database routed globally again by
  the flow's own step with its repair turned off, and timed on the global
  router's estimate, as the repair at that step saw it.
- R12 routed and after the tree: the release 1.0 databases, at SS.

Arrivals are midway between the early and the late arrival at a flop's
clock pin, as sign-off counts the mean; the mean of all flops is sign-off's
reference for the port budgets. Spread is the latest flop less the
earliest.

1. Arrivals along the strip
===========================

The following table gives the mean arrival at SS in each tenth of the
strip, west to east, with the mean and spread of all 40,065 flops (R12:
37,205).

=================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
Layout, stage      1      2      3      4      5      6      7      8      9      10     mean    spread
=================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======
R12 after tree     345.3  345.1  344.5  344.0  341.3  340.9  345.4  342.6  340.9  340.5  343.0   18.8
R12 routed         338.1  339.3  337.2  338.2  336.4  332.7  333.3  336.8  334.7  333.0  336.2   36.5
R19 after tree     391.0  391.0  391.5  394.4  394.3  394.8  393.3  392.3  390.0  391.2  392.2   25.4
R19 global route   392.6  393.1  386.2  361.4  361.2  367.6  354.9  342.9  337.2  339.0  -       106.0
R19 routed         403.7  406.6  404.2  394.5  394.7  394.3  384.2  381.0  379.8  380.1  393.8   71.3
=================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======

After the tree both layouts are flat along the strip, within 5 ps of their
mean in every tenth. Routed, R12 stays flat: its tree comes out 5 to 11 ps
faster than estimated everywhere. R19 comes out with its western four
tenths 10 to 13 ps late and its eastern four 10 to 14 ps early, a step of
about 25 ps between the halves, and its spread grows from 25.4 ps to 71.3
ps (sign-off: 70.4 ps).

2. The tree's top
=================

The tree builder places its own top levels. R12's root buffer sits by the
pin at the north edge and drives two buffers near the middle, each of which
drives one leg, west and east, of 100 to 112 um: both legs are long, and
both route alike. R19's root buffer sits 90 um into the core, at x = 308 um,
and drives three buffers: two within 70 um to the east, and one 110 um to
the west (``clkbuf_2_0_0_clk`` at x = 199.5 um), through which every flop
west of x = 200 um is clocked.

The following table compares the arrivals at the outputs of R19's top
buffers at SS, estimated after the tree and extracted after routing.

=======================  ========  =========  =========  ==========
Buffer                   x (um)    estimated  routed     difference
=======================  ========  =========  =========  ==========
``clkbuf_0_clk``         308.2     83.0       78.4       -4.7
``clkbuf_2_1_0_clk``     358.0     126.7      123.4      -3.2
``clkbuf_2_2_0_clk``     378.3     126.4      123.2      -3.2
``clkbuf_2_0_0_clk``     199.5     132.5      148.6      +16.1
``clkbuf_3_1_0_clk``     149.6     165.0      184.0      +19.1
``clkbuf_4_5_0_clk``     489.7     190.6      183.5      -7.1
``clkbuf_5_3__f_clk``    463.0     222.7      213.6      -9.1
=======================  ========  =========  =========  ==========

The one net from the root buffer to the western leg
(``clknet_0_clk``) is priced on M5, a straight 110 um. The router laid it
as a staircase on M6 and M7, with nine jogs and 19 vias between M6 and M7,
through the tightest place of the global route (105% of what detailed
routing can fill at x = 219 to 221 um, y = 36 to 39 um). That net alone puts
16 ps on the western half, which every flop there inherits, while the
eastern branches route 3 to 10 ps faster than estimated, as all of R12's
do. The skew bound of 25 ps holds for the builder's estimate (20.9 ps for
its own tree, and 25.4 ps for the flops after repair); it cannot see a
difference that only the routed wire makes.

The other causes that the question names were read and do not account for
the step:

- Clustering: R19's tree has 2,715 buffers and 1,976 leaf nets for 40,065
  sinks (R12: 2,168 and 1,677 for 37,205), with leaves of 2 to 56 loads.
  Inside each tenth of the strip the spread after the tree is 7 to 23 ps, as
  in R12.
- Port nets held dont_touch: they carry data, not the clock, and the tree
  is built on the clock net alone. How the marks moved the placement near
  the ports, and so the routing around the western leg, was not read.
- SRAM clock pins hung after the tree: the eleven macros each get a clock
  buffer of their own after the tree is built, and are no sinks of the
  flops' spread.
- Clock gates: 35,437 of the 40,065 flops sit behind clock gates. The
  gates' branches are balanced with the rest by the builder, to a spread of
  25.5 ps after the tree (free branches 15.6 ps). Routed, the gated
  branches spread over 71.3 ps and the free ones over 38.2 ps: the gated
  branches are longer, and the routed step falls across both. The latest
  flops (438 ps) lie on gated nets of lane 0 at x = 330 um, the earliest
  (367 ps) on gated nets of the third edit fetch at x = 380 um.

3. Hold buffers by step
=======================

The flow repairs hold three times: after the tree on estimated wires, after
global routing on the global router's estimate, and after detailed routing
on extracted wires. The following table gives the hold buffers that each
step put in, from the flow's logs.

=================  ==========  ==============  ==============  ========
Layout             After tree  Global route    Detailed route  Census
=================  ==========  ==============  ==============  ========
R12                3,162       4,117           1,402           8,516
R19                4,828       7,165           1,278           13,200
=================  ==========  ==============  ==============  ========

The global router's estimate of R19's clock is far from both other
pictures: a spread of 106 ps, the west up to 56 ps later than the east,
and clock slews up to 197 ps, against 71 ps and 52 ps once routed and
extracted. The repair at that step padded hold against that picture: it
found 1,393 endpoints short and put in 7,165 buffers, more than half of the
layout's. The census by class is as follows (``scripts/hold_census.py`` on
the final netlist).

=============  ======  ======
Class          R12     R19
=============  ======  ======
SRAM input     182     1,137
SRAM output    1,347   169
input port     3,054   2,511
output port    7       4,815
scan link      2,344   3,057
flop data      1,432   1,275
other          150     236
all            8,516   13,200
=============  ======  ======

4. Sample paths at FF
=====================

The following table gives three hold paths through hold buffers of each
class in R19 at FF, extracted, with the flow's constraints. Launch is the
clock arrival at the launching flop, or, for an input port, at the
reference flop from which the input delay counts; capture is the arrival at
the capturing flop, or, for an output port, at the reference flop. Need is
the data arrival that hold requires: capture plus uncertainty (8 ps) and
library hold, less the credit for the clock path that both share (CRPR).
The last column is the slack that the path would have without its hold
buffers. Times in ps.

============  ======  =======  =====  =====  =====  =======  =====  ======  ========
Class         Launch  Capture  CRPR   Lib    Need   Buffers  Delay  Slack   Without
============  ======  =======  =====  =====  =====  =======  =====  ======  ========
output port   204.5   253.2    -4.7   0.0    256.5  5        59.0   79.6    20.6
output port   209.9   253.2    -4.7   0.0    256.5  4        60.5   80.9    20.4
output port   209.9   253.2    -4.7   0.0    256.5  4        54.8   82.9    28.1
input port    219.2   258.3    0.0    7.8    274.1  4        66.7   31.6    -35.1
input port    219.2   254.7    0.0    8.0    270.7  5        57.6   26.7    -30.9
input port    219.2   254.5    0.0    8.0    270.5  4        47.5   21.6    -25.9
scan link     208.5   251.6    -17.2  7.5    249.9  2        36.8   32.1    -4.7
scan link     230.9   266.4    -21.9  9.4    261.9  1        15.9   23.4    7.5
scan link     213.9   251.0    -23.4  9.2    244.8  1        17.4   26.2    8.8
flop data     220.1   268.6    -4.7   7.2    279.1  4        61.0   68.4    7.4
flop data     204.3   250.8    -11.0  7.7    255.5  1        16.5   38.0    21.5
flop data     227.1   260.1    -17.1  8.1    259.1  1        11.5   32.3    20.8
============  ======  =======  =====  =====  =====  =======  =====  ======  ========

What sets the requirement in each class:

- Output port: the output delay's minimum of 0 counts from the reference
  flop's late arrival, so a port flop clocked early misses hold by its lead.
  The samples are flops of lanes 1 and 2 in the eastern half, 43 to 49 ps
  ahead of the reference, behind their lane's port clock gate. Routed and
  extracted, each would meet hold by 20 to 28 ps without its buffers: the
  four or five buffers (55 to 61 ps) were put in at global route, where the
  east read up to 56 ps early.
- Input port: the input delay's minimum of 0 counts from the reference
  flop's early arrival, with no credit for the shared clock path, since the
  launch is outside. Against a capture at its late arrival the early and
  late derates (5% each way on some 240 ps of clock) take about 24 ps, with
  8 ps of uncertainty and 8 ps of library hold, while the port and its
  buffer give 20 to 25 ps. The samples' capture flops read 35 to 39 ps
  after the reference's early arrival and need 26 to 35 ps of hold buffers;
  they have 48 to 67 ps, 22 to 32 ps more than their need.
- Scan link: the link from a flop's output to the next flop's scan input
  has only the flop's own delay (38 to 43 ps). Links that cross from an
  earlier leaf or gated branch to a later one (35 to 43 ps apart here) need
  a buffer or two.
- Flop data: short paths between flops on different gated branches, 33 to
  48 ps apart. Two of the three would meet hold by 21 ps without their
  buffer.

5. What follows for release 1.2
===============================

- Hold is best repaired on the pictures that match the routed design: after
  the tree, where the tree is as built, and after detailed routing on
  extracted wires. At global route the clock is misread, and setup alone is
  worth repairing there.
- The routed step of R19 comes from one long top net, and a structure whose
  top nets route alike, or a tree that is checked after routing, is needed
  for the skew and the port registers.
- Scan links can take the skew on their side: a chain that goes from later
  leaves to earlier ones gains the difference as hold margin.
- Input-port flops clocked a little ahead of the mean would need fewer
  buffers; output-port flops need only the routed tree to stay flat.

=================================
Synthesis cell count by lanes
=================================

This is run R1, on commit f62e74e. Barinas-MRE was synthesized at three lanes, the value in the RTL, and at two
and four lanes with ``LANES`` overridden for synthesis only, to choose the
lane count nearest the specification's estimate of 50,000 cells. All runs
use the SS views of the LVT, RVT and SLVT cells, the flow constraints at
909 ps and the same synthesis settings. The SRAM figures rest on the kit's
abstract macro views and are estimates.

1. Commands
===========

The figures were produced by the following commands from the project's
root. Each run writes ``report.txt`` beside its netlist, and the lane
override never reaches the committed RTL.

::

   make synth
   make synth LANES=2 SYNTH_DIR=build/synth_lanes2
   make synth LANES=4 SYNTH_DIR=build/synth_lanes4
   make synth-timing
   make equiv

2. Totals
=========

The following table compares the three lane counts. Cells are standard
cells without the macros. The scan column counts every flop at the area of
its scan twin (``SDFHx1`` of the same Vt), which is what the layout holds
after the scan swap, and is the area from which the outline is sized.

=====  =======  ======  =========  ==========  ======  ==========  =====
LANES  Cells    Flops   Area       With scan   Macros  Macro area  SLVT
                        (um2)      (um2)               (um2)
=====  =======  ======  =========  ==========  ======  ==========  =====
2      70,584   30,335  13,201.2   15,411.9    9       11,978.4    1.4%
3      88,845   36,031  16,159.6   18,785.6    11      14,871.8    2.7%
4      108,093  41,727  19,205.6   22,246.6    13      17,765.1    2.8%
=====  =======  ======  =========  ==========  ======  ==========  =====

Each lane adds about 18,750 cells and 5,696 flops: its own copy lane
(about 13,300 cells), its edit bank and its share of the copy scheduler
and credit counters.

3. Units at three lanes
=======================

The following table gives the cells by unit at three lanes. The row
``(top)`` holds the cells that synthesis placed between units after
optimising across their borders, mostly inverters on flop outputs.

=====================  =======  ======  =========  ==========
Unit                   Cells    Flops   Area       With scan
                                        (um2)      (um2)
=====================  =======  ======  =========  ==========
descriptor_store       25,959   16,480  6,144.2    7,345.2
copy_scheduler         16,906   4,507   2,545.7    2,874.2
copy_lane, lane 0      13,593   4,694   2,288.9    2,631.1
copy_lane, lane 1      13,298   4,694   2,283.7    2,625.8
copy_lane, lane 2      12,986   4,694   2,258.3    2,600.5
credit_counters        1,464    290     208.8      229.9
input_stage            607      580     172.6      214.9
header_store           589      27      34.7       36.6
config_writer          121      55      23.4       27.4
edit_bank (3)          33       0       3.3        3.3
group_table            19       0       1.9        1.9
reset_sync             4        2       0.7        0.8
(top)                  3,266    8       193.4      194.0
total                  88,845   36,031  16,159.6   18,785.6
=====================  =======  ======  =========  ==========

The descriptor store is 29% of the cells: 256 entries of 64 flops and a
64-bit read multiplexer of 256 ways, independent of the lane count.

4. Lane count
=============

Two lanes come nearest the estimate (70,584 cells, 41% over it), but two
lanes hand off at most two beats a cycle, so the untunneled rate could not
reach the locked goal of 3.0 copies a cycle. Four lanes (108,093 cells)
exceed the ceiling of 100,000 cells in the locked limits. ``LANES`` stays at
3, at 88,845 cells, 78% over the estimate. The difference comes mostly from
the descriptor store's read multiplexer, the lanes' rotators and output
stages, and the scheduler, which the estimate underrated, and from keeping
every register that the RTL names. The outline is therefore sized from
18,785.6 um2 of cells and 14,871.8 um2 of macros, against the estimate's
12,600 to 13,500 um2 of cells.

5. Timing of the netlist
========================

``make synth-timing`` times the three-lane netlist at SS with the flow
constraints, with ideal clocks and no wires, after buffering the nets that
synthesis leaves to placement (66 nets of 256 loads and more). The setup
figures are given below.

=====================================  ========
Figure                                 Value
=====================================  ========
WNS                                    0.0 ps
TNS                                    0.0 ps
worst slack                            109.7 ps
synthesis estimate with wires          14 ps
=====================================  ========

The ten worst endpoints all lie in the lanes' rotators, from ``rotate`` to
``finish_data`` in 12 or 13 levels. The synthesis tool's own estimate
counts wires and the clock tree, and puts its latest path in the copy
scheduler, from the edit fetch stage's next queue to the issue sequence
counters. Earlier versions of the RTL had the credit and order decision
from the scheduler's head packet into the credit counters at 24 to 31
levels, with slack from -4.4 to 13 ps, before those paths were shortened.

6. Equivalence
==============

``make equiv`` proved the synthesized netlist equivalent to the RTL in
under two minutes, with ``scan_en`` held at 0 and ``scan_out`` taken off
both sides. The RTL still holds one index whose value can be x where
simulation reads past an array, so the proof ran with any value allowed
there (``golden_x: dont_care``). A copy of the netlist with one XOR gate in
lane 2 changed to XNOR failed the same check with exit 1.

7. Not checked
==============

The counts are those of the synthesized netlist before placement. Buffers,
the clock tree and hold repair of the layout are not included, and the
timing above has no wire delay.

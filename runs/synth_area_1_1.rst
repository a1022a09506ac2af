==========================================
Synthesized area of releases 1.0 and 1.1
==========================================

Release 1.1 brings the row order of specification section 3.2 into the copy
lanes. Each lane sorts a packet's rows at issue and holds a fourth header
slot. This record compares the synthesized netlist of release 1.0
(commit 1983a43) with that of the RTL of release 1.1 (commit 7228654), unit
by unit, and traces the added cells to the registers and logic of the RTL
change. The RTL of 7228654 is the same as that of commit 8179346 and of
trial R13 (commit 1917b3b). Both runs use the SS views of the LVT, RVT and
SLVT cells, the flow constraints at 909 ps and the same synthesis settings.
The SRAM figures rest on the kit's abstract macro views.

1. Runs
=======

Each commit was checked out on its own and synthesized with the following
command from the root of its checkout, with the build folder outside the
checkout. The runs took 37 s (1983a43) and 49 s (7228654).

::

   make synth BUILD=<build folder> THREADS=4

The figures of sections 2 and 3 are those of ``report.txt`` of each run.
The breakdown of section 4 sums the cells of each netlist by instance name,
with the areas of the SS views, and gives the same totals.

2. Totals
=========

The following table compares the two netlists. Cells are standard cells
without the macros. The scan row counts every flop at the area of its scan
twin, which is what the layout holds after the scan swap.

=================================  =============  =============  ==========
Figure                             1.0 (1983a43)  1.1 (7228654)  Difference
=================================  =============  =============  ==========
cells                              91,942         99,255         +7,313
flops                              37,205         39,512         +2,307
area (um2)                         16,619.0       17,954.0       +1,335.0
area with scan flops (um2)         19,326.9       20,830.2       +1,503.3
macros                             11             11             0
macro area (um2)                   14,871.8       14,871.8       0
SLVT cells                         2,111 (2.3%)   5,190 (5.2%)   +3,079
margin at 909 ps, estimate         3 ps           2 ps           -1 ps
=================================  =============  =============  ==========

The cells and the area grow by 8.0%, and the area with scan flops by 7.8%.
The estimate is the synthesis run's own, with wires, clock tree and port
buffers estimated. Its latest path lies in lane 1's edit fetch in 1.0 and
runs from the credit counters to the scheduler's issue sequence counters in
1.1.

3. Units
========

The following table gives cells, flops and area by unit. The row ``(top)``
holds the cells that synthesis placed between units.

=================  ======  ======  ======  ======  ======  ======  ========  ========  ========
Unit               Cells                   Flops                   Area (um2)
-----------------  ----------------------  ----------------------  ----------------------------
\                  1.0     1.1     Diff.   1.0     1.1     Diff.   1.0       1.1       Diff.
=================  ======  ======  ======  ======  ======  ======  ========  ========  ========
copy_scheduler     16,931  21,259  +4,328  4,509   5,277   +768    2,532.1   3,235.4   +703.3
copy_lane, lane 0  14,540  15,130  +590    5,026   5,539   +513    2,451.0   2,624.5   +173.5
copy_lane, lane 1  14,561  15,597  +1,036  5,026   5,539   +513    2,460.1   2,673.9   +213.8
copy_lane, lane 2  14,192  15,209  +1,017  5,026   5,539   +513    2,406.5   2,625.8   +219.3
descriptor_store   26,129  26,277  +148    16,720  16,720  0       6,190.5   6,198.3   +7.8
credit_counters    1,064   1,036   -28     226     226     0       156.0     153.4     -2.6
input_stage        605     611     +6      580     580     0       172.5     172.8     +0.3
header_store       589     592     +3      27      27      0       34.7      34.7      0.0
config_writer      122     122     0       55      55      0       23.4      23.4      0.0
edit_bank (3)      31      33      +2      0       0       0       3.3       3.4       +0.1
group_table        19      19      0       0       0       0       1.9       1.9       0.0
reset_sync         4       4       0       2       2       0       0.7       0.7       0.0
(top)              3,155   3,366   +211    8       8       0       186.5     205.9     +19.4
total              91,942  99,255  +7,313  37,205  39,512  +2,307  16,619.0  17,954.0  +1,335.0
=================  ======  ======  ======  ======  ======  ======  ========  ========  ========

With scan flops, the scheduler adds 759.4 um2 and the lanes 210.9, 251.2
and 256.7 um2.

4. Added area
=============

The following table divides the difference by function, from the instance
names of the two netlists. Each row sums over the three lanes.

===================================================  ===============  ======  ======  ==========
Function                                             Unit             Cells   Flops   Area (um2)
===================================================  ===============  ======  ======  ==========
fourth header slot, 512 bits, with its clock gate    copy_lane        +1,542  +1,536  +448.9
read of four header slots in place of three          copy_lane        +1,378  0       +189.2
release and busy bits of the fourth slot             lane, scheduler  +6      +6      +1.8
fourth entry row of 102 bits, with row clock gates   edit_fetch       +636    +612    +184.8
issue-order registers, net of those replaced         edit_fetch       +72     +72     +20.9
sort keys, ranks and front selects                   edit_fetch       +1,655  0       +270.4
last copy of each queue, seen bits, quiet flag       copy_scheduler   +81     +81     +23.6
key vectors, their update, four-slot pick            copy_scheduler   +1,881  0       +202.7
units whose RTL did not change, and ``(top)``        other            +62     0       -7.4
total                                                                 +7,313  +2,307  +1,335.0
===================================================  ===============  ======  ======  ==========

The fourth header slot and its read take nearly half of the added area
(638.1 um2). Each lane gains 512 flops with their clock gate (149.6 um2 a
lane), and the lane's read of its slots becomes a four-way select of 512
bits, which synthesis builds from two cells a bit where the three-way
select took one. With scan flops the slots alone add 560.9 um2.

Each lane's edit fetch adds about 159 um2. Its two entry buffers get a
fourth row of 102 bits, now loaded through a clock gate of its own in place
of the write pointer's select. The larger share is the sort logic. For
every entry it looks up the key of the entry's queue in the 48-bit key
vector and in the head fronts of the three lanes, compares key and row
index with the other three entries, and picks the front of each buffer by
rank or by row order. The registers of the issue order (row index and rank
of each entry, valid and landing bits, taken count, long flags, rows read
and the two slot outputs) add 228 flops, and the read and write pointers,
held counts, flight flags and 23-bit front fields that they replace give
back 156.

In the scheduler, the last copy of each of the 16 queues is kept as a lane
and a slot number (64 flops) with a seen bit (16 flops), and the quiet flag
takes one more. The logic that records them on every grant and forms each
lane's key vector is the rest of the scheduler's growth. The issue-order registers, the last
copies and the slot bits together make the 159 flops that specification
section 4 gives.

The units whose RTL did not change moved by -41.7 um2 (lane 0's output
stage) to +19.4 um2 (``(top)``) between the runs, which is the spread of
timing-driven sizing and sums to -7.4 um2.

5. Logic that no output needs
=============================

Every added cell serves the function. In both netlists, every instance lies
in the fan-in of a block output when traced back through registers and
macros, and no register output is left without a load. The only cells with
an unused output are full adders whose carry or sum is not needed (eight in
1.1, nine in 1.0). Every register that the RTL change adds is read by the
issue order or the slot logic in the RTL.

This is a structural check. It does not show that a register or select
changes an output in some reachable state, and one select of the new logic
is open in that sense. The mutant that holds ``long_q`` at 1 in the
other-place select of ``edit_fetch.sv`` (``other_long``, line 364)
survives the bench in trial R13's mutant draw (``rate_lane_moving.rst``,
section 4). Either no reachable state needs the select, or the bench lacks
the case, and this record does not tell which.

6. Outline
==========

Release 1.1 must fit the outline frozen at 907935c, with a core of 611.28 x
122.04 um. The RTL of 7228654 has been placed only as trial R13, whose flow,
constraints and scripts are the same as those of 7228654. The following
table gives the starting utilization of release 1.0 (layout R12) and of
R13. The floorplan check was run again on the floorplan and placed DEFs of
both layouts, and counts standard cells, taps and macros without fill and
decap over the core area. The floorplan log gives the flow's own sizing
from the netlist.

==========================================  ============  ============
Figure                                      R12, 1.0      R13, 1.1 RTL
==========================================  ============  ============
utilization at start, floorplan check       46.68%        48.67%
utilization at start, floorplan log         46.72%        48.75%
cell, tap and macro area at start (um2)     34,822.8      36,311.6
utilization after routing, layout check     49.68%        51.86%
floorplan check of 7228654, 46.0 +- 1.0%    pass          fail
==========================================  ============  ============

In the frozen core, a start at 47.0% allows 35,062.3 um2. The floorplan
check of 7228654 failed R13 for that reason. From commit 5e28206 on, the
check holds the core to its frozen size and reports the starting
utilization beside the freeze netlist's 46.0% instead.

7. The RTL of the release
=========================

Three later commits changed the RTL before the release: free packets in
row order with the copies in the lanes counted for each queue (f8c914b),
the keys held in a register for each lane (316ba59), and the queue of each
entry kept decoded for the sort (f06c709). The release commit 6451cea holds
that RTL, and its synthesis in the release run gives the figures in the
following table.

=================  ======  ======  ========  ========  =======
Unit               Cells   Flops   Area      With      Flops
                                   (um2)     scan      added
=================  ======  ======  ========  ========  =======
copy_scheduler     22,019  5,830   3,430.8   3,855.4   +553
copy_lane, lane 0  15,026  5,539   2,603.0   3,006.7   0
copy_lane, lane 1  15,626  5,539   2,666.5   3,070.3   0
copy_lane, lane 2  15,069  5,539   2,619.2   3,022.9   0
all units          99,677  40,065  18,105.7  21,021.8  +553
=================  ======  ======  ========  ========  =======

The 553 flops over 7228654 are all in the scheduler's unit: 96 for the
counts of copies in the lanes, 4 free flags, 6 held key slots and 144 key
registers in place of 80 flops of seen flags and last lanes and slots, the
idle flag removed, and 384 for the decoded queues of the entry buffers.
Against release 1.0 the block adds 2,860 flops and 1,486.7 um2 of cells
(1,694.9 um2 with scan flops), and its netlist starts at 48.96% of the
frozen core in layout R19.

8. Not checked
==============

The counts are those of the synthesized netlists before placement. The
netlists of this record were neither timed with ``make synth-timing`` nor
proved equivalent to their RTL. Which registers stay constant in every
reachable state was not checked.

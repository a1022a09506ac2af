====================================
Barinas-MRE peak-workload IR report
====================================

Barinas-MRE is fed from the VDD and VSS bumps over its outline. Each bump
feeds the M9 straps of its rail under its pad, and the M9 and M8 mesh carries
the current along the strip and down to the M1 and M2 rails of the cell rows
(specification 14.2, grid script ``flow/pdn.tcl``). Since commit 6983ac2 the
M9 straps are 2.0 um wide and the tunnel banks at the strip's ends have a
grid of their own (``runs/ir_grid.rst``). This report gives the power of the
peak workload at TT and the static drop that it causes on each rail of
layout R54, release 1.2 (commit 8f69d72), which is the release of record,
with the bump array at its planned offset, at the other two-row offsets and
with a single row, and compares them with the earlier layouts R19 (release
1.1) and R38 (the first 1.2 candidate). Every figure comes from the power
and IR checks of the sign-off command, and each table names the run that
made it.

R54, R53, R38 and R19 have the same netlist, outline, floorplan and grid;
R54 has R38's clock tree, with its port clock gates changed after the
tree's repair and the flavours of its cells changed after routing, most of
them to RVT (``runs/layout_r53.rst``), and the cells that the repairs
placed after them. R53 is the same without the change to RVT. The figures are given in the following table.

==============================  =================  =================  ======================================
Case                            VDD drop           VSS drop           Run
==============================  =================  =================  ======================================
R54, two rows as planned        1.88%, 13.2 mV     1.76%, 12.3 mV     r54 (release 1.2's run)
R54, worst other offset         2.38%, 16.6 mV     2.00%, 14.0 mV     r54_x10_y59
R54, one row at y = 25 um       3.78%, 26.5 mV     3.17%, 22.2 mV     r54_one_row (release 1.2's run)
R53, two rows as planned        1.89%, 13.3 mV     1.77%, 12.4 mV     r53
R53, worst other offset         2.40%, 16.79 mV    2.02%, 14.1 mV     r53_x10_y59
R38, two rows as planned        1.89%, 13.3 mV     1.74%, 12.2 mV     r38
R38, worst other offset         2.38%, 16.7 mV     2.00%, 14.0 mV     r38_x10_y59
R19, two rows as planned        1.80%, 12.6 mV     1.71%, 11.9 mV     r19_planned (and release 1.1's run)
R19, two rows, x shift          2.11%, 14.7 mV     2.07%, 14.5 mV     r19_x10
R19, two rows, x shift, y 59    2.60%, 18.2 mV     2.25%, 15.7 mV     r19_x10_y59
R19, one row at y = 25 um       3.86%, 27.0 mV     3.17%, 22.2 mV     release 1.1's one-row run
R12, two rows as planned        1.93%, 13.5 mV     1.87%, 13.1 mV     r12 (release 1.0)
==============================  =================  =================  ======================================

The planned two-row case of R54 stays within the 2.4% limit and the
block's aim of 2.16%. Every other two-row offset passes on R54 too, but
the worst, the array shifted in x with rows at y = 59 and 109 um, reads
2.38% on VDD, 16.6 mV against the limit of 16.8 mV, with little margin
(R53: 2.3987%; R38: 2.38%; R19: 2.60%, over the limit). With the single row at y = 25 um
the drop is over the limit on both rails, so two rows over the outline
remain a condition of integration.

1. Runs
=======

The figures come from the sign-off runs in the following table. The R54
runs are release 1.2's ``make signoff RECORD=1`` (its sign-off run and its
one-row case) and the five offset cases of ``make ir-offsets`` in a clean
checkout of commit 8f69d72, on the same build; the R53 runs are the same
in a clean checkout of commit b732fe4 (``runs/signoff_r53.txt``). R19 was
rebuilt from a clean checkout of commit 6451cea, and the rebuild repeated
R19 in every figure read (cells, hold buffers by class, skew, port
registers, power); its runs lie under that checkout's ``build/signoff/``.
The R38 runs are ``make signoff RECORD=1`` and ``make ir-offsets`` in a
clean checkout of commit ec27624.

=============  ========  ======  ==================================  ======================================
Run            Commit    Layout  Feed points                         Output folder
=============  ========  ======  ==================================  ======================================
r54            8f69d72   R54     two rows as planned                 ``build/signoff/barinas_mre/``
r54_y17        8f69d72   R54     rows at 17 and 67 um                ``build/signoff/ir_two_rows_y17/``
r54_y59        8f69d72   R54     rows at 59 and 109 um               ``build/signoff/ir_two_rows_y59/``
r54_x10        8f69d72   R54     x shift, rows at 25 and 75 um       ``build/signoff/ir_two_rows_x10/``
r54_x10_y17    8f69d72   R54     x shift, rows at 17 and 67 um       ``build/signoff/ir_two_rows_x10_y17/``
r54_x10_y59    8f69d72   R54     x shift, rows at 59 and 109 um      ``build/signoff/ir_two_rows_x10_y59/``
r54_one_row    8f69d72   R54     one row at y = 25 um                ``build/signoff/one_row/``
r53            b732fe4   R53     two rows as planned                 ``build/signoff/barinas_mre/``
r53_x10_y59    b732fe4   R53     x shift, rows at 59 and 109 um      ``build/signoff/ir_two_rows_x10_y59/``
r19_power      6451cea   R19     none (power check alone)            ``build/signoff/power/``
r19_planned    6451cea   R19     two rows as planned                 ``build/signoff/ir_two_rows/``
r19_x10        6451cea   R19     x shift, rows at 25 and 75 um       ``build/signoff/ir_two_rows_x10/``
r19_x10_y59    6451cea   R19     x shift, rows at 59 and 109 um      ``build/signoff/ir_two_rows_x10_y59/``
r38            ec27624   R38     two rows as planned                 ``build/signoff/barinas_mre/``
r38_y17        ec27624   R38     rows at 17 and 67 um                ``build/signoff/ir_two_rows_y17/``
r38_y59        ec27624   R38     rows at 59 and 109 um               ``build/signoff/ir_two_rows_y59/``
r38_x10        ec27624   R38     x shift, rows at 25 and 75 um       ``build/signoff/ir_two_rows_x10/``
r38_x10_y17    ec27624   R38     x shift, rows at 17 and 67 um       ``build/signoff/ir_two_rows_x10_y17/``
r38_x10_y59    ec27624   R38     x shift, rows at 59 and 109 um      ``build/signoff/ir_two_rows_x10_y59/``
=============  ========  ======  ==================================  ======================================

The single-row figure of R19 is that of release 1.1's own run
(``runs/release_1.1.txt``), and R12's that of release 1.0. The feed-point
files of the offset cases are ``signoff/bumps_two_rows_y17.toml``,
``_y59``, ``_x10``, ``_x10_y17`` and ``_x10_y59``; the rebuild of commit
6451cea ran with copies of them, since that commit does not hold them.

The runs other than the sign-off runs of R54, R53 and R38 ran only the
power and IR checks, as in this command:

.. code-block:: text

   signoff run signoff/barinas_mre.toml -D bumps=two_rows_x10 --only power,ir

2. Power
========

2.1 Workload
------------

The power check runs the testbench's workload test on the final netlist:
back-to-back packets to groups that fill every lane, with every copy
tunneled and random header and template bytes. The activity is annotated on
the routed design with its extracted TT parasitics. The run's figures are
given in the following table.

==================================  ======================  ===============
Figure                              Value                   Run
==================================  ======================  ===============
corner                              TT, 0.70 V              r54, r19_power
clock period, bench and sign-off    0.91 ns, 0.909 ns       r54, r19_power
pins with activity                  100% of 546,237         r54
pins with activity                  100% of 562,233         r19_power
workload time                       1,844.3 ns              r54, r19_power
energy over that time               232.4 nJ                r54
energy over that time               235.1 nJ                r19_power
power                               126.03 mW               r54
power                               127.45 mW               r19_power
==================================  ======================  ===============

The bench ran the same workload in both, its tunneled copies between 529.9
and 1,680.7 ns.

The activity comes from a simulation without cell delays, so glitch power
is left out.

2.2 Power by group
------------------

The power check splits the total into the groups of the following table.

===================  ==========  ======  ==========  ==========  ==================
Group                R54 (mW)    Share   R53 (mW)    R19 (mW)    Runs
===================  ==========  ======  ==========  ==========  ==================
sequential           21.06       16.7%   21.07       21.04       r54, r53, r19_power
combinational        18.36       14.6%   18.39       19.86       r54, r53, r19_power
clock network        9.47        7.5%    9.60        9.42        r54, r53, r19_power
macros               77.13       61.2%   77.15       77.13       r54, r53, r19_power
pads                 0           0       0           0           r54, r53, r19_power
total                126.03      100%    126.21      127.45      r54, r53, r19_power
===================  ==========  ======  ==========  ==========  ==================

By kind, R54 draws 60.13 mW internal, 21.86 mW switching and 1.53 mW
leakage power, 83.52 mW in all (R19: 61.38, 22.04, 1.54 and 84.95 mW).
These figures hold the macros' Liberty power but not the charges of
section 2.3, which make up the other 42.50 mW of the total. R54's 4,383
hold buffers draw 0.31 mW, R53's 4,661 0.33 mW and R19's 13,200 2.22 mW,
and the clock network of R54 is still the larger
(``runs/layout_r41_r52.rst``, section 4, and ``runs/layout_r53.rst``,
section 5).

2.3 SRAM charges
----------------

The specification charges each ``fakeram_256x128`` and ``fakeram7_64x256``
4.0 mW and the ``fakeram_256x64`` 2.5 mW, at one access per cycle. The
sign-off adds each charge to the power that the macro's own Liberty view
gives for the workload's activity (``power/instances.tsv`` of runs
r19_power and r54). The macro figure of section 2.2 follows as shown in the
following table for R19; R54's Liberty parts are 21.94, 9.59 and 3.10 mW,
34.63 mW in all, and its macros draw 77.13 mW.

=====================  =====  ===========  ============  ============  ==========
Macro                  Count  Charge each  Charges (mW)  Liberty (mW)  Total (mW)
=====================  =====  ===========  ============  ============  ==========
``fakeram_256x128``    7      4.0          28.0          21.94         49.94
``fakeram7_64x256``    3      4.0          12.0          9.59          21.59
``fakeram_256x64``     1      2.5          2.5           3.09          5.59
all macros             11                  42.5          34.62         77.12
=====================  =====  ===========  ============  ============  ==========

The Liberty part is almost all internal power, 2.96 to 2.97 mW for each
macro whatever its size, with 0.13 mW of leakage each. If the charge is read
as a macro's whole power at one access per cycle, the Liberty part is counted
twice, and the total would be 92.8 mW with the charges alone. The figures of
record keep both, which errs on the high side. No IR run was made with the
charges alone.

The kit's SRAM views are typical only and the charges are fixed figures, so
the macro power, the total and every drop in section 4 are estimates.

3. Limit
========

The specification's limit is 3% static drop per rail at 1.25 times the peak
workload's power. A static drop is linear in the current, and the current at
a fixed supply is linear in the power, so the limit at the workload's own
power is

.. code-block:: text

   drop(1.25 P) = 1.25 drop(P) <= 3%
   drop(P)      <= 3% / 1.25 = 2.4%, or 16.8 mV at 0.70 V

The sign-off checks this 2.4% bar at the workload's power (``ir_drop_pct``
in ``signoff/barinas_mre.limits.toml``). A drop reported here is scaled by
1.25 to compare it with the 3%.

4. Static drop
==============

4.1 Worst drop on each rail
---------------------------

The check solves each rail with ideal supplies at the feed points that
``scripts/bump_sources.py`` writes into ``signoff/bumps_*.toml``. The bump
array of the specification puts two rows over the outline at every offset;
the cases are the planned one (rows at y = 25 and 75 um), the two extremes
of the two-row offsets (rows at y = 17 and 67 um, and at 59 and 109 um),
the array shifted in x so that the strip's west end lies 59.9 um from the
first bump of each rail (x10), alone and with each extreme, and the single
row at y = 25 um, which no offset gives. The worst drops are given in the
following table.

==========================  ===========  ====  ===========  ===============  ==========  ==============================================  ======
Case                        Run          Rail  Feed points  Worst drop       At 1.25 P   Place                                           Result
==========================  ===========  ====  ===========  ===============  ==========  ==============================================  ======
two rows, planned           r54          VDD   370          1.88%, 13.2 mV   2.35%       clock buffer of edit bank 0                     pass
two rows, planned           r54          VSS   380          1.76%, 12.3 mV   2.19%       clock buffer of edit bank 0                     pass
rows at 17, 67              r54_y17      VDD   370          1.84%, 12.9 mV   2.30%       clock buffer of edit bank 0                     pass
rows at 17, 67              r54_y17      VSS   380          1.87%, 13.1 mV   2.34%       tunnel bank, lane 2                             pass
rows at 59, 109             r54_y59      VDD   370          1.98%, 13.8 mV   2.47%       clock buffer of edit bank 0                     pass
rows at 59, 109             r54_y59      VSS   380          1.83%, 12.8 mV   2.29%       clock buffer of edit bank 0                     pass
x shift                     r54_x10      VDD   350          2.04%, 14.3 mV   2.54%       clock buffer of edit bank 0                     pass
x shift                     r54_x10      VSS   340          2.07%, 14.5 mV   2.59%       tunnel bank, lane 0                             pass
x shift, rows at 17, 67     r54_x10_y17  VDD   350          1.89%, 13.2 mV   2.36%       clock buffer of edit bank 0                     pass
x shift, rows at 17, 67     r54_x10_y17  VSS   340          2.22%, 15.5 mV   2.77%       tunnel bank, lane 0                             pass
x shift, rows at 59, 109    r54_x10_y59  VDD   350          2.38%, 16.6 mV   2.97%       clock buffer, lane 0 output, south-west         pass
x shift, rows at 59, 109    r54_x10_y59  VSS   340          2.00%, 14.0 mV   2.50%       clock buffer, lane 0 output, south-west         pass
x shift, rows at 59, 109    r53_x10_y59  VDD   350          2.40%, 16.79 mV  3.00%       clock buffer, lane 0 output, south-west         pass
two rows, planned           r19_planned  VDD   370          1.80%, 12.6 mV   2.24%       clock buffer, lane 2 output, south edge         pass
two rows, planned           r19_planned  VSS   380          1.71%, 11.9 mV   2.13%       tunnel bank, lane 2                             pass
x shift                     r19_x10      VDD   350          2.11%, 14.7 mV   2.63%       clock buffer, lane 0 output, west end           pass
x shift                     r19_x10      VSS   340          2.07%, 14.5 mV   2.59%       tunnel bank, lane 0                             pass
x shift, rows at 59, 109    r19_x10_y59  VDD   350          2.60%, 18.2 mV   3.25%       clock buffer, lane 2 output, south edge         fail
x shift, rows at 59, 109    r19_x10_y59  VSS   340          2.25%, 15.7 mV   2.81%       clock buffer, lane 2 output, south edge         pass
two rows, planned           r38          VDD   370          1.89%, 13.3 mV   2.37%       clock buffer of edit bank 0                     pass
two rows, planned           r38          VSS   380          1.74%, 12.2 mV   2.18%       clock buffer of edit bank 0                     pass
rows at 17, 67              r38_y17      VDD   370          1.86%, 13.0 mV   2.32%       clock buffer of edit bank 0                     pass
rows at 17, 67              r38_y17      VSS   380          1.87%, 13.1 mV   2.34%       tunnel bank, lane 2                             pass
rows at 59, 109             r38_y59      VDD   370          1.99%, 13.9 mV   2.49%       clock buffer of edit bank 0                     pass
rows at 59, 109             r38_y59      VSS   380          1.82%, 12.7 mV   2.27%       clock buffer of edit bank 0                     pass
x shift                     r38_x10      VDD   350          2.05%, 14.4 mV   2.56%       clock buffer of edit bank 0                     pass
x shift                     r38_x10      VSS   340          2.07%, 14.5 mV   2.59%       tunnel bank, lane 0                             pass
x shift, rows at 17, 67     r38_x10_y17  VDD   350          1.90%, 13.3 mV   2.38%       clock buffer of edit bank 0                     pass
x shift, rows at 17, 67     r38_x10_y17  VSS   340          2.22%, 15.5 mV   2.78%       tunnel bank, lane 0                             pass
x shift, rows at 59, 109    r38_x10_y59  VDD   350          2.38%, 16.7 mV   2.97%       clock buffer, lane 0 output, west end           pass
x shift, rows at 59, 109    r38_x10_y59  VSS   340          2.00%, 14.0 mV   2.50%       clock buffer, lane 0 output, west end           pass
one row at y = 25           r54_one_row  VDD   190          3.78%, 26.5 mV   4.73%       tunnel bank, lane 2                             fail
one row at y = 25           r54_one_row  VSS   190          3.17%, 22.2 mV   3.96%       group table SRAM                                fail
one row at y = 25           release 1.1  VDD   190          3.86%, 27.0 mV   4.82%       not read                                        fail
one row at y = 25           release 1.1  VSS   190          3.17%, 22.2 mV   3.96%       not read                                        fail
==========================  ===========  ====  ===========  ===============  ==========  ==============================================  ======

In R54 the planned offset passes with 0.52% (3.6 mV) to spare on VDD and
0.64% on VSS, with the worst pin of each rail at the clock buffer of edit
bank 0's SRAM, as in R38. It passed with 0.60% (4.2 mV) and 0.69% in R19.
Every other two-row case passes the 2.4% limit on R54, but with less room:
the array shifted in x, so that the west end lies 59.9 um from the first
bump of each rail, is the worst, and with the rows at 59 and 109 um it
reads 2.38% on VDD, 16.6 mV against 16.8 mV, at the leaf clock buffer of
lane 0's output stage in the south-west corner, which is then farthest
from a VDD bump. That case read 2.3987% on R53 (16.79 mV), 2.38% on R38
and 2.60% on R19, over the limit, where the worst pin was the leaf clock
buffer of lane 2's output stage on the south edge. R54's RVT tree buffers
draw less than R53's LVT ones, and the drop at that buffer fell by 0.15 mV.
The case passes with little margin on power figures that are estimates
(section 2.3); the grid has not been changed for it.

The drop grows with the distance from the strip's west end to its first
bumps: the planned array puts them 25 um (VDD) and 75 um (VSS) from it,
the x shift 59.9 um for each rail. The east end, 40.6 um from the last
planned bump, comes to 55.7 um with the shift; the worst pins of the
shifted cases lie at the west end.

Before the grid change (``runs/ir_grid.rst``), layout R9 dropped 2.29% on
VDD and 2.32% on VSS with two rows (run r7, commit 8e264a3), and 4.87% and
3.60% with one (run one_row, commit 13777d0).

4.2 Drop maps
-------------

``scripts/ir_map.py`` draws each rail's drop from the voltage file of the IR
check (``ir/NET.voltage.csv``), which holds the voltage at every supply pin.
The maps of run r54 were made by these commands in release 1.2's
checkout:

.. code-block:: text

   scripts/ir_map.py build/signoff/barinas_mre/ir/VDD.voltage.csv --bumps signoff/bumps_two_rows.toml \
       --die 615.6 126.36 --out runs/ir_map_vdd.png
   scripts/ir_map.py build/signoff/barinas_mre/ir/VSS.voltage.csv --bumps signoff/bumps_two_rows.toml \
       --die 615.6 126.36 --out runs/ir_map_vss.png

Each square of 1 um shows the worst drop of the pins in it, with north at the
top. The colour runs from dark blue at no drop through green at 1.2% to red at
the 2.4% limit, with a tick every 0.24% on the scale bar. Magenta marks a
drop over the limit and grey a square without a supply pin, mostly over the
macros. Black dots are feed points, and the cross is the worst pin. The
script also prints the worst pin and the worst places, and exits with 1 on a
file that lacks the expected columns or holds a line that it cannot read.

.. figure:: ../runs/ir_map_vdd.png
   :width: 100%

   VDD drop, two bump rows, run r54 (generated by ``scripts/ir_map.py``).

.. figure:: ../runs/ir_map_vss.png
   :width: 100%

   VSS drop, two bump rows, run r54 (generated by ``scripts/ir_map.py``).

The drop is least under the bumps and rises between them. It is highest at
the clock buffer of edit bank 0's SRAM, along the south edge under the copy
lanes' output stages, and at the tunnel banks near the strip's ends. The
voltage file gives each macro a single node at its centre, which carries
the macro's whole current. In R54 the worst macro reads 1.59% on VDD (lane
1's tunnel bank) and 1.70% on VSS (lane 2's), and no pin of either rail
exceeds 1.89%. In R19 the worst macro read 1.60% and 1.71%, and no pin
exceeded 1.80%.

4.3 Worst places
----------------

The worst places of each rail in run r54 are given in the following
table, one for each 25 um square, from the output of ``scripts/ir_map.py``.
Filler, tap and edge cells are left out.

====  =========  ======  =====================  ========================================================
Rail  Drop (mV)  Drop    Place (um)             Instance
====  =========  ======  =====================  ========================================================
VDD   13.15      1.878%  (83.052, 48.870)       ``u_edit_bank[0].u_bank.u_sram.u_macro_clkbuf``
VDD   11.16      1.594%  (513.601, 100.848)     ``u_lane[1].u_copy_lane.u_tunnel_bank.u_macro``
VDD   10.99      1.569%  (18.785, 100.848)      ``u_lane[0].u_copy_lane.u_tunnel_bank.u_macro``
VDD   9.75       1.394%  (492.912, 42.930)      ``clkbuf_0_u_lane_1__u_copy_lane__03736_``
VDD   9.71       1.387%  (329.454, 83.970)      ``clkbuf_leaf_107_clk``
VSS   12.29      1.756%  (83.052, 48.600)       ``u_edit_bank[0].u_bank.u_sram.u_macro_clkbuf``
VSS   11.89      1.698%  (596.815, 100.464)     ``u_lane[2].u_copy_lane.u_tunnel_bank.u_macro``
VSS   11.55      1.651%  (383.234, 102.960)     ``u_group_table.u_sram.u_macro``
VSS   10.66      1.523%  (257.985, 106.380)     ``u_input_stage.data_q[324]$_DFF_P_``
VSS   10.25      1.464%  (513.601, 100.464)     ``u_lane[1].u_copy_lane.u_tunnel_bank.u_macro``
====  =========  ======  =====================  ========================================================

In R54, as in R38, the worst VDD and VSS pins are the clock buffer of edit
bank 0's SRAM (1.88% and 1.76%), which stands alone between the macros at
x = 83 um, and clock buffers of the lanes lead the rest of the list. In R19
the worst VDD pin was a leaf clock buffer of lane 2's output stage on the
south edge (1.80%). A clock buffer toggles every cycle and draws more than
the cells around it, so its rail drops locally; this was not analysed
further. With the single row, R54's worst pins are lane 2's tunnel bank on
VDD and the group table's SRAM on VSS; the rest of that case's places were
not read.

5. Sharing the limit between levels
===================================

Drops in series add, so in a hierarchy the IR-drop limit is shared out
between the levels. The shares for this block are given in the following
table, at the workload's power.

=================  ============================================  =============  ==================
Level              Path                                          Share          Used (R54)
=================  ============================================  =============  ==================
block grid         feed points on M9 to the cell and macro pins  2.4%           1.89% (VDD)
chip top level     none, the bumps stand over the outline        0              none
package and bumps  outside the specification's on-die limit      chip budget    not analysed
=================  ============================================  =============  ==================

The block uses 1.88% of its 2.4% at the planned offset in R54 (1.80% in
R19), and the rest is margin on power figures that are estimates (section
2.3). At the worst offset the block uses 2.38% on R54, nearly all of its
share (2.3987% on R53, 2.38% on R38 and 2.60% on R19, over the limit), so
a top level that places the array at another offset than the planned one
has almost no share left. A top level that fed the block from one row of
bumps would exceed the limit (section 4.1). Any share given to the top
level, for a grid of its own between the bumps and the block, must come
out of the block's margin at the offset that the chip uses, and the block
must then be checked again against the smaller bar. The integration notes
(section 9) state the same division.

6. Not checked
==============

The following were not run or not judged:

* Dynamic drop. The check is static only.
* Current density. The IR check leaves it to the project (``ir/NET.current.csv``),
  and no check of it was written.
* The package and the bumps, which are taken as ideal supplies at the feed
  points.
* A run with the SRAM charges alone (section 2.3).
* The spread of each macro's current over its supply pins, since the check
  places it at one node.
* Offsets between the extremes of section 4.1, and the x shift at other
  values; the extremes and the end farthest from a bump bound the cases
  that were run, but the drop was not shown to be monotonic between them.
* On R19, the offset cases other than the two with the x shift.
* An improvement of the grid for the x shift with rows at 59 and 109 um,
  which exceeds the limit on R19 and meets it with little margin on R54.
* The cause of the local drop at the clock buffers beside the SRAMs
  (section 4.3).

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
layouts R12 and R19. Every figure comes from the power and IR checks of the
sign-off command, and each table names the run that made it.

Release 1.1 (layout R19, commit 6451cea) was read in its release run only
for the figures in the following table, from the power and IR checks of
``make signoff`` and of its one-row case. The sections after it describe
R12 of release 1.0, and their breakdowns were not made again for R19.

=========================  ===============  ===============  ===============
Figure                     R19, two rows    R19, one row     R12, two rows
=========================  ===============  ===============  ===============
power at TT                127.45 mW        127.45 mW        125.43 mW
worst VDD drop             1.80%, 12.6 mV   3.86%, 27.0 mV   1.93%, 13.5 mV
worst VSS drop             1.71%, 11.9 mV   3.17%, 22.2 mV   1.87%, 13.1 mV
=========================  ===============  ===============  ===============

With two rows the drop stays within the 2.4% limit and below the block's
aim of 2.16%. With the single row at y = 25 um it is over the limit on both
rails, as in R12, so two rows over the outline remain a condition of
integration.

1. Runs
=======

The figures come from the sign-off runs in the following table. Both ran
on layout R12 in the closing sign-off run, ``make signoff RECORD=1`` in a
clean checkout of commit 6983ac2, and their output folders lie under that
checkout's ``build/signoff/``.

=============  =======  ======  ===================  ==============================
Run            Commit   Layout  Feed points          Output folder
=============  =======  ======  ===================  ==============================
r12            6983ac2  R12     two rows of bumps    ``build/signoff/barinas_mre/``
r12_one_row    6983ac2  R12     row at y = 25 um     ``build/signoff/one_row_early/``
=============  =======  ======  ===================  ==============================

Run r12 is the closing command's own run. Its power and IR checks had
finished (``PASS ir 2 of 2 items``) when these figures were read, but its
``report.json`` is written only when the whole run ends. Its drops are
therefore read from the IR check's logs and voltage files (``ir/VDD.log``,
``ir/VSS.log``, ``ir/NET.voltage.csv``). Run r12_one_row ran only the power
and IR checks on the same layout:

.. code-block:: text

   signoff run signoff/barinas_mre.toml -D bumps=one_row --only power,ir

Its ``report.json`` gives the power figures of section 2, which hold for r12
too, because the two runs' instance powers (``power/instances.tsv``) are
identical.

2. Power
========

2.1 Workload
------------

The power check runs the testbench's workload test on the final netlist:
back-to-back packets to groups that fill every lane, with every copy
tunneled and random header and template bytes. The activity is annotated on
the routed design with its extracted TT parasitics. The run's figures are
given in the following table.

==================================  ======================  =============
Figure                              Value                   Run
==================================  ======================  =============
corner                              TT, 0.70 V              r12_one_row
clock period, bench and sign-off    0.91 ns, 0.909 ns       r12_one_row
pins with activity                  100% of 509,327         r12_one_row
workload time                       1,842.5 ns              r12_one_row
energy over that time               231.1 nJ                r12_one_row
power                               125.43 mW               r12_one_row
==================================  ======================  =============

The activity comes from a simulation without cell delays, so glitch power
is left out.

2.2 Power by group
------------------

The power check splits the total into the groups of the following table.

===================  ==========  ======  =============
Group                Power (mW)  Share   Run
===================  ==========  ======  =============
sequential           22.11       17.6%   r12_one_row
combinational        16.41       13.1%   r12_one_row
clock network        9.84        7.8%    r12_one_row
macros               77.08       61.4%   r12_one_row
pads                 0           0       r12_one_row
total                125.43      100%    r12_one_row
===================  ==========  ======  =============

By kind, the same run gives 60.82 mW internal, 20.61 mW switching and
1.51 mW leakage power, 82.93 mW in all. These figures hold the macros'
Liberty power but not the charges of section 2.3, which make up the other
42.50 mW of the total.

The earlier layout of record, R9, drew 127.01 mW in run r7 (commit 8e264a3),
11.62 mW of it in the clock network. R12's clock tree has 2,168 buffers
against R9's 3,089 (``runs/closure_t1_r12.rst``).

2.3 SRAM charges
----------------

The specification charges each ``fakeram_256x128`` and ``fakeram7_64x256``
4.0 mW and the ``fakeram_256x64`` 2.5 mW, at one access per cycle. The
sign-off adds each charge to the power that the macro's own Liberty view
gives for the workload's activity (``power/instances.tsv`` of run r12). The
macro figure of section 2.2 follows as shown in the following table.

=====================  =====  ===========  ============  ============  ==========
Macro                  Count  Charge each  Charges (mW)  Liberty (mW)  Total (mW)
=====================  =====  ===========  ============  ============  ==========
``fakeram_256x128``    7      4.0          28.0          21.90         49.90
``fakeram7_64x256``    3      4.0          12.0          9.58          21.58
``fakeram_256x64``     1      2.5          2.5           3.09          5.59
all macros             11                  42.5          34.58         77.08
=====================  =====  ===========  ============  ============  ==========

The Liberty part is almost all internal power, 2.96 to 2.97 mW for each
macro whatever its size, with 0.13 mW of leakage each. If the charge is read
as a macro's whole power at one access per cycle, the Liberty part is counted
twice, and the total would be 90.9 mW with the charges alone. The figures of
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
``scripts/bump_sources.py`` writes into ``signoff/bumps_two_rows.toml`` and
``signoff/bumps_one_row.toml``. The worst drops are given in the following
table.

==========  ===========  ========  ====  ===========  ===============  ==========  =============================  =======
Case        Run          Commit    Rail  Feed points  Worst drop       At 1.25 P   Place                          Result
==========  ===========  ========  ====  ===========  ===============  ==========  =============================  =======
two rows    r12          6983ac2   VDD   370          1.93%, 13.5 mV   2.41%       clock buffer, header bank 3    pass
two rows    r12          6983ac2   VSS   380          1.87%, 13.1 mV   2.33%       clock buffer, edit bank 2      pass
one row     r12_one_row  6983ac2   VDD   190          3.72%, 26.0 mV   4.65%       tunnel bank, lane 2            fail
one row     r12_one_row  6983ac2   VSS   190          3.30%, 23.1 mV   4.13%       flop beside edit bank 2        fail
==========  ===========  ========  ====  ===========  ===============  ==========  =============================  =======

Each rail has 12 bumps with two rows over the outline and 6 with one. The
two-row case passes with 0.47% (3.3 mV) to spare on VDD and 0.53% (3.7 mV)
on VSS. The one-row case fails on both rails, which is why the top level
must keep two rows over the block (integration notes, section 9).

Before the grid change (``runs/ir_grid.rst``), layout R9 dropped 2.29% on
VDD and 2.32% on VSS with two rows (run r7, commit 8e264a3), and 4.87% and
3.60% with one (run one_row, commit 13777d0). The new grid on R9's DEF gave
1.75% and 1.70% with two rows (run ir_try_1). R12 reads higher than that
because its placement and clock tree differ from R9's, and its worst pins are
now clock buffers (section 4.3).

4.2 Drop maps
-------------

``scripts/ir_map.py`` draws each rail's drop from the voltage file of the IR
check (``ir/NET.voltage.csv``), which holds the voltage at every supply pin.
The maps of run r12 were generated in the closing run's checkout, and are
regenerated after a new run, by these commands:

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

   VDD drop, two bump rows, run r12 (generated by ``scripts/ir_map.py``).

.. figure:: ../runs/ir_map_vss.png
   :width: 100%

   VSS drop, two bump rows, run r12 (generated by ``scripts/ir_map.py``).

The drop is least under the bumps and rises between them. It is highest
around edit bank 0 near the west end and over the eastern 150 um of the
strip. The voltage file
gives each macro a single node at its centre, which carries the macro's
whole current. With their own grid the tunnel banks no longer hold the worst
drop. The worst macro reads 1.60% on VDD (lane 1's tunnel bank) and 1.68% on
VSS (lane 2's), and no pin of either rail exceeds 2.16%.

4.3 Worst places
----------------

The worst places of each rail in run r12 are given in the following table,
one for each 25 um square, from the output of ``scripts/ir_map.py``.
Filler, tap and edge cells are left out.

====  =========  ======  =====================  ========================================================
Rail  Drop (mV)  Drop    Place (um)             Instance
====  =========  ======  =====================  ========================================================
VDD   13.48      1.925%  (329.400, 51.030)      ``clkbuf_1_1_0_clk``
VDD   13.03      1.861%  (84.132, 49.410)       ``clkbuf_leaf_3_u_lane_0__u_copy_lane__03225_``
VDD   12.51      1.787%  (447.660, 57.510)      ``clkbuf_6_19_0_clk``
VDD   11.22      1.603%  (513.763, 100.848)     ``u_lane[1].u_copy_lane.u_tunnel_bank.u_macro``
VDD   11.17      1.595%  (450.036, 73.170)      ``clkbuf_leaf_146_clk``
VSS   13.06      1.866%  (447.660, 57.240)      ``clkbuf_6_19_0_clk``
VSS   12.96      1.851%  (450.036, 72.900)      ``clkbuf_leaf_146_clk``
VSS   12.29      1.755%  (84.132, 49.140)       ``clkbuf_leaf_3_u_lane_0__u_copy_lane__03225_``
VSS   12.18      1.739%  (329.400, 51.300)      ``u_header_store.g_bank[3].u_sram.u_macro_clkbuf``
VSS   11.75      1.678%  (596.815, 100.464)     ``u_lane[2].u_copy_lane.u_tunnel_bank.u_macro``
====  =========  ======  =====================  ========================================================

The clock buffers in the table are ``BUFx12f`` cells that stand within 4.1 um
of the side of a ``fakeram_256x128`` (header bank 3 and edit banks 0 and 2).
On VDD, ``u_header_store.g_bank[3].u_sram.u_macro_clkbuf`` shares the worst
pin's node and its 13.48 mV. Each of these buffers reads 4 to 10 mV more than
the median of the pins within 5 um of it, so the excess lies on the cell
rails beside the macro rather than on the mesh. This was not analysed further.

With one row, the same script on run r12_one_row's files puts the worst VDD
drop at the tunnel bank of lane 2 (3.72%), with 43,434 VDD pins over the
limit. All but 36 of these lie in the eastern half of the strip, where the
last VDD bump stands 90.6 um from the end. On VSS the worst is a flop of edit
fetch 2 beside edit bank 2 (3.30%, ``u_copy_scheduler.g_fetch[2].u_edit_fetch.g_buffer[0].entry_q[0][57]$_DFFE_PP_``),
with 19,254 pins over the limit, all but 63 of them in the eastern half.

5. Sharing the limit between levels
===================================

Drops in series add, so in a hierarchy the IR-drop limit is shared out
between the levels. The shares for this block are given in the following
table, at the workload's power.

=================  ============================================  =============  ==================
Level              Path                                          Share          Used (run r12)
=================  ============================================  =============  ==================
block grid         feed points on M9 to the cell and macro pins  2.4%           1.93% (VDD)
chip top level     none, the bumps stand over the outline        0              none
package and bumps  outside the specification's on-die limit      chip budget    not analysed
=================  ============================================  =============  ==================

The block uses 1.93% of its 2.4%, and the rest is margin on power figures
that are estimates (section 2.3). A top level that fed the block from one row
of bumps would exceed the limit (section 4.1). Any share given to the top
level, for a grid of its own between the bumps and the block, must come out
of the block's 0.47%, and the block must then be checked again against the
smaller bar. The integration notes (section 9) state the same division.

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
* The report of run r12, which was not yet written. Its drops come from the
  IR logs and voltage files, and its power figures from run r12_one_row.
* The cause of the local drop at the clock buffers of section 4.3.

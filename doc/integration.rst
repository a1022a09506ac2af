===============================
Barinas-MRE integration notes
===============================

Barinas-MRE is delivered as one hard block, ``barinas_mre``, placed between
the ingress lookup to the north and the egress queue manager to the south.
Its behaviour at the ports is given in the Barinas-MRE interface document,
and its floorplan, clocking, timing budgets and power grid in the
Barinas-MRE specification. These notes list what the chip's top level must
provide and what it receives.

1. Views
========

The views in the following table are handed over. They are built by the
Makefile target ``handoff`` into ``build/handoff/`` from the final results
of the layout flow, and none of them is kept in the repository. The files
that come from the repository are copied as committed, and ``README.txt``
names the commit.

=============  =================================  ====================================
View           File                               Content
=============  =================================  ====================================
GDS            ``barinas_mre.gds``                final layout with the standard cells
                                                  merged and the SRAMs as empty cells
LEF            ``barinas_mre.lef``                abstract with the die's outline, the
                                                  signal and supply pins and the
                                                  obstructions
Liberty        ``barinas_mre_ss.lib``,            timing model of the routed block, one
               ``barinas_mre_tt.lib``,            for each corner
               ``barinas_mre_ff.lib``
netlist        ``barinas_mre.v``                  final netlist with the scan chains
                                                  stitched
SPEF           ``barinas_mre_ss.spef``,           parasitics of the final layout, one
               ``barinas_mre_tt.spef``,           file for each corner, all copies of
               ``barinas_mre_ff.spef``            one extraction
SDC            ``func_ss.sdc``, ``func_tt.sdc``,  constraints of each mode at each
               ``func_ff.sdc``,                   corner, with plain port delays
               ``shift_ss.sdc``,
               ``shift_tt.sdc``,
               ``shift_ff.sdc``
power grid     ``pdn.tcl``                        grid script of the layout
bump feeds     ``bumps_two_rows.toml``,           IR feed points on the M9 straps under
               ``bumps_one_row.toml``             two rows and one row of bumps
feed script    ``bump_sources.py``                script that writes the feed points
                                                  from the floorplan DEF
notes          ``README.txt``                     generated notes on the SRAM cells, the
                                                  SPEF copies and the source commit
=============  =================================  ====================================

The kit has no layout for the SRAM macros, so ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_64x256`` are empty cells in the GDS. The
top level must merge their layouts from the memory views.

The LEF abstract has the signal pins on the north and south edges, on M5
and M7. VDD and VSS are pins on every M9 strap of the grid, so each bump
site of the two-row array (section 9) has straps of its own net under its
pad. The
obstructions follow the layout. M1 to M7 hold the cells and the signal
routing, so they are blocked over the whole die except within one routing
track of each pin on them. M8 is blocked only under its straps, and M9 has
no obstruction, because all of its shapes are supply pins. The abstract
that the router writes blocks every layer over the whole die, the pins
included, so ``flow/views.tcl`` writes the metal obstructions again from
the layout.

The kit has one set of RC rules, with a single model, so the extraction is
the same at every corner. The three SPEF files are therefore copies of the
flow's one extraction of the final layout, named by corner so that each
corner's timing reads its own file, and ``README.txt`` says so.

The Liberty views model the functional mode. Each is written from
``constraints/views.sdc`` and its corner's SPEF file, in a session with only
its own corner loaded, so that the fast view carries the fast
clock-to-output. That file holds the clock of ``func.sdc`` with its
uncertainty and derates, and ``scan_en`` at 0, and it sets no driving cell
on the inputs. ``scan_en`` therefore has no arc in the views, and ``rst_n``
has a setup check but no hold check. The SRAMs have a typical view only,
which serves at every corner.

The setup and hold checks of the views include the on-chip variation
derates of ``func.sdc``, but the clock-to-output arcs and the clock
insertion delays do not. The top level must derate the block's arcs as it
derates its own cells.

The project's ``constraints/func.sdc`` and ``constraints/shift.sdc`` give
their port budgets against the mean clock arrival at the registers, through
a procedure of the sign-off installation that picks a reference pin on the
layout. The hand-off SDCs are therefore written by ``flow/handoff_sdc.tcl``
rather than copied, one for each mode and corner (``MODE_CORNER.sdc``). Each
comes from a session of its own on the final layout, with only its corner's
kit Liberty loaded, the clocks propagated and the SPEF annotated. The
session reads the committed SDC of the mode and writes the constraints out
with each port delay as a plain number from the clock edge at ``clk``. An
input delay is the budget plus the clock arrival at the reference pin, late
for ``-max`` and early for ``-min``, and an output delay is the budget less
that arrival, early for ``-max`` and late for ``-min``. The clock,
uncertainty, case analysis, derates, drivers, loads and exceptions are
those of the project's file, and the clock is propagated.

The clock arrives earlier at the faster corners, so each SDC holds at its
own corner only. An SDC must be read in a timing session of that corner,
with the kit's Liberty and ``barinas_mre_CORNER.lib`` of the same corner,
and never with another corner's views. The SS file read at FF would be
optimistic for hold by about 118 ps. The following table gives the
delays of ``hdr_valid`` in ``func_CORNER.sdc`` on the final layout.

======  ===================  ===================
Corner  ``-min`` delay (ps)  ``-max`` delay (ps)
======  ===================  ===================
SS      309.4                772.9
TT      232.4                684.0
FF      191.5                633.6
======  ===================  ===================

A plain output delay forgoes the clock reconvergence credit that the
reference pin earns on the layout. The output delays are therefore a few
picoseconds pessimistic on the output paths.

The target ends with a check of the views against the final DEF
(``scripts/check_views.py``). Its rules are given in the following table.

==================  ===========================================================
Check               Rule
==================  ===========================================================
ports               the LEF, the netlist, each Liberty view and each SPEF file
                    have exactly the DEF's signal ports, with their directions
LEF outline         the LEF has the die's size, and every pin lies inside it
LEF signal pins     every shape stands on the north or the south edge
LEF supply pins     every VDD and VSS shape lies on an M9 strap of its net in
                    the DEF, and every feed point of each bump site in
                    ``bumps_two_rows.toml`` lies on a pin of the site's net
LEF obstructions    none covers a pin. Each layer that the DEF routes signals
                    on is blocked except within 0.1 um of a pin on it, and
                    each layer that holds only the grid is blocked exactly
                    under its straps that are not pins
grid script         the M8 and M9 stripes of ``pdn.tcl`` have the width and
                    pitch of those layers' straps in the DEF
GDS                 the top cell is ``barinas_mre``, and the empty cells are
                    exactly the SRAM masters, all placed in the DEF and all
                    named in ``README.txt``
netlist             every flop is a scan flop
SPEF                each file holds one net for each routed net of the DEF,
                    and the three files are identical
Liberty             ``clk`` is a clock pin, every output has an arc from
                    ``clk``, every other input but ``scan_en`` has a setup
                    check and, but for ``rst_n``, a hold check, and every
                    output leaves earlier at FF than at TT, and earlier at TT
                    than at SS
copies              every repository file of the table is present
SDC                 each mode has an SDC at each corner. Each holds no
                    ``source`` and does not name ``/opt/signoff``, and a
                    timer session on the netlist and the kit's Liberty of the
                    SDC's corner, with that folder out of reach, reads it
                    without an error or a warning. The arrival at every input
                    and the required time at every output, with the
                    reconvergence credit off, are within 0.01 ps of those of
                    the project's SDC on the layout at that corner
==================  ===========================================================

The SDC comparison leaves out the ports that have no time in one of the
two sessions. Case analysis holds ``scan_en``, and ``rst_n`` has no input
delay, so the layout's session gives neither an arrival. In shift mode the timer
finds no path to 1757 of the 1777 outputs, so they have no required time in
the check's session. The comparison therefore covers 2421 of the 2423 ports
in func mode and 664 in shift mode.

The target ``handoff-bad`` runs the check on damaged copies of the views
(``tests/cases/bad_views.py``), at least one for each rule, and each copy
must fail on the rule that its fault breaks. The IR report of the peak
workload is ``doc/ir_report.rst``.

2. Pins
=======

Pins stand on the north and south edges only, on M5 and M7. The sides are
given in the following table. The LEF gives each pin's exact place and
layer.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Ports
     - Edge
     - Place
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_desc``
     - north
     - over the center
   * - ``clk``
     - north
     - middle of the edge
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - north
     -
   * - ``cp_valid``, ``cp_ready``, ``cp_data``, ``cp_desc`` of lane ``l``
     - south
     - under lane ``l``, the lanes being 0, center, 1 and 2 from west to east
   * - ``cr_count``, ``cr_active``, ``scan_out``
     - south
     -

M8 and M9 over the block carry its power mesh only. The top level must route
no signal on them across the outline. The LEF blocks M8 under its straps and
leaves M9 to the supply pins, so this rule is not enforced by the abstract's
obstructions, and the top level's router must be set to keep it.

3. Port timing
==============

Every output leaves a register. ``cp_ready`` is the only input that reaches
logic before a register, because it loads its lane's output register in the
same cycle, so the queue manager must drive it within the credits' budget.

The port budgets of the specification count from the clock edge as it
arrives at the block's flops on average, the mean arrival of section 4. An
input budget is the latest arrival of the input at its pin after that edge,
and an output budget is the time that the top level keeps for itself between
the pin and its capturing register. The budgets in functional mode are given
in the following table.

==============================================  ======  ===========  ===========
Ports                                           Dir     Latest       Earliest
==============================================  ======  ===========  ===========
``hdr_valid``, ``hdr_data``, ``hdr_desc``       in      410 ps       0 ps
``cr_count``, ``cp_ready``                      in      455 ps       0 ps
``cp_valid``, ``cp_data``, ``cp_desc``          out     365 ps       0 ps
``cr_active``, ``hdr_ready``                    out     365 ps       0 ps
==============================================  ======  ===========  ===========

In functional mode ``scan_in`` keeps the header inputs' budgets and
``scan_out`` the outputs'. The earliest budgets are 0 ps, so the top level
must hold every input until the edge at the mean arrival, and its registers
that capture the outputs may need no hold time past that edge. The top level must clock its registers
on these paths at the block's mean arrival at each corner. Any offset between
the two comes out of the budgets. Inside the block, the registers on port
paths lie within 30 ps of their own mean.

4. Clock
========

``clk`` carries the core clock in functional mode and the 100 MHz shift
clock in scan shift. The chip's clock controller chooses between them, and
the block has no clock mux. The two clocks must never run together, and the
controller must stop ``clk`` while it changes from one to the other.

The block's tree starts at the ``clk`` pin. Its insertion delay at each corner
is given in the following table, for layout R54 of release 1.2 (commit
8f69d72), from ``make check-layout`` in the release run. The mean arrival is
that of all flops, and the port registers are held within 30 ps of their own
mean.

======  =====================  ============  ==============  ===============
Corner  Flops                  Mean arrival  Port registers  SRAM clock pins
                                             off their mean
======  =====================  ============  ==============  ===============
SS      415 to 447 ps          432 ps        12.6 ps         292 to 441 ps
FF      248 to 281 ps          260 ps        11.9 ps         189 to 276 ps
======  =====================  ============  ==============  ===============

The check-layout script runs at SS and FF only. The skew across all flops
is 32.1 ps at SS and 32.8 ps at FF in R54, against 70.4 and 63.0 ps in
layout R19 of release 1.1 and 36.5 and 29.6 ps in layout R12 of release
1.0. After routing, the flavours of the tree's cells were changed to
bring the arrivals together and to save power (specification section
9.4), so that most of the tree is in RVT. Lane 0's port registers, which
``cp_ready[0]`` loads, are clocked 414.9 to 439.1 ps at SS, the widest of
the port groups, within the 30 ps window.
The port clock gates are LVT or SLVT cells whose enables are timed against
their own clock pins (specification section 9). Each SRAM has a clock buffer of its own,
fed from the net of the tree that leaves its paths the most margin
(``runs/closure_t1_r12.rst``), so most SRAM clock pins lie ahead of the
flops. Only the block's own paths reach the SRAMs. The top level balances its
clock to the mean arrival. The Liberty views carry the tree's delay as their
clock tree path arcs.

5. Hold margin
==============

The block's hold slack in the release run of release 1.2 (layout R54,
commit 8f69d72) is given in the following table, in the functional mode.

======  ==========  ==================================================================
Corner  Hold slack  Worst path
======  ==========  ==================================================================
FF      +12.7 ps    ``u_copy_scheduler.head_q[1]`` to
                    ``u_copy_scheduler.copies_q[0][0]``
TT      +20.2 ps    ``u_copy_scheduler.g_issue[1].valid_q`` to
                    ``g_issue[2].valid_q`` of the copy scheduler
SS      +22.5 ps    ``u_edit_bank[0].u_bank.u_sram.u_macro`` to an entry register
                    of the copy scheduler's edit fetch
======  ==========  ==================================================================

When a chip is timed flat, with the block's netlist and parasitics read into
the top, hold inside a block is expected to read 4 to 6 ps worse than in the
block's own run. At +12.7 ps at FF the block keeps 6.7 to 8.7 ps of hold
after that loss. The block has not been timed flat.

6. Reset
========

``rst_n`` is active low and may be asserted and released asynchronously to
``clk``. It is synchronized inside the block, and ``clk`` must run while it
is low for the time given in the interface document (section 9). The block
may be reset alone in mid-traffic. A reset discards every waiting header and
every copy not yet completed, and sets the credit counters to zero. The
tables and the source MAC keep their contents. While the block is in reset,
``hdr_ready``, every ``cp_valid`` and ``cr_active`` are low, and in the first
cycle after reset the block may accept a header and count credits.

7. Queue manager
================

The egress queue manager must keep to interface 7.1. It restarts its credit
exchange on ``cr_active``, which the block drives low in reset and raises in
the cycle in which it leaves reset, with every counter at zero. In
particular:

* It keeps the credits that it holds for a queue outside the block within
  the limit given there.
* It returns no credit while ``cr_active`` is low, and drops every copy whose
  last beat it has not received.
* When ``cr_active`` rises, it returns only each queue's free places, and
  after that one credit for each beat that drains.

Granting a queue's full allowance on the rise would overfill a queue that
still holds complete copies. ``cp_ready`` may change in any cycle, and each
lane may be stalled on its own.

8. Scan
=======

The block has 32 scan chains, from ``scan_in[c]`` on the north edge to
``scan_out[c]`` on the south edge. They hold the 40,065 flops in chains of
1,252 or 1,253 (layout R54, commit 8f69d72), so one load takes about
12.5 us at the 100 MHz shift clock. Chain 0 inverts the shifted data, and
chains 1 to 31 do not. The scan shift simulation of R54's routed netlist,
in the release run, shifts a pattern through every chain.

``scan_en`` is high in shift, with the shift clock on ``clk``, and must be
held low in functional mode. It also opens every clock gate, so every flop
shifts. The block buffers ``scan_en`` internally. In shift, ``scan_in`` may
arrive up to 2 ns after the shift clock's edge at the mean arrival, and
``scan_out`` leaves 2 ns for the tester. Each mode holds ``scan_en``
constant, so its changes are not timed. The clock controller must therefore
stop the core clock before ``scan_en`` rises, keep it off for the whole
shift, and change ``scan_en`` only while ``clk`` is stopped. The time that
``scan_en`` needs to settle through the block's buffers before ``clk``
restarts has not been measured.

9. Power
========

The block is fed only from the VDD and VSS bumps over its outline. Its grid
assumes the checkerboard array of the specification (section 14.2), with
sites at (25 + 50i, 25 + 50j) um in block coordinates, which puts two rows of
bumps, at y = 25 and 75 um, over the outline. A bump feeds the block only
where its 20 um pad lies over the outline, that is with its centre between
y = 10 and 116.36 um. That band is more than two row pitches tall, so every
offset of the array puts two rows over the block, and some put three. The
two-row offsets run from rows at about y = 17 and 67 um to rows at about
y = 59 and 109 um; along x, the west end can lie up to 59.9 um from the
first bump of each rail. The top-level owner must confirm the array's offset
against the block's outline, and the drop at every two-row offset must meet
the 2.4% limit.

The IR runs give the figures in the following table, at the peak workload's
power at TT. Every case ran on layout R54 of release 1.2, the release of
record (126.0 mW), in its release checkout; the planned offset and the
single row ran on layout R19 of release 1.1 too (127.4 mW), and the x
shift on R19 alone and with the rows at y = 59 and 109 um.
``doc/ir_report.rst`` has the details and the earlier runs on R38.

=============================  ======  ================  ========  ======  ===============  ===============  =====
Case                           Layout  Run               Commit    Bumps   VDD drop         VSS drop         Limit
                                                                   a rail
=============================  ======  ================  ========  ======  ===============  ===============  =====
two rows as planned            R54     release 1.2       8f69d72   12      1.88%, 13.2 mV   1.76%, 12.3 mV   2.4%
rows at y = 17, 67 um          R54     r54_y17           8f69d72   12      1.84%, 12.9 mV   1.87%, 13.1 mV   2.4%
rows at y = 59, 109 um         R54     r54_y59           8f69d72   12      1.98%, 13.8 mV   1.83%, 12.8 mV   2.4%
two rows, x shift              R54     r54_x10           8f69d72   11      2.04%, 14.3 mV   2.07%, 14.5 mV   2.4%
x shift, y = 17, 67 um         R54     r54_x10_y17       8f69d72   11      1.89%, 13.2 mV   2.22%, 15.5 mV   2.4%
x shift, y = 59, 109 um        R54     r54_x10_y59       8f69d72   11      2.38%, 16.6 mV   2.00%, 14.0 mV   2.4%
one row at y = 25 um           R54     release 1.2       8f69d72   6       3.78%, 26.5 mV   3.17%, 22.2 mV   2.4%
x shift, y = 59, 109 um        R53     r53_x10_y59       b732fe4   11      2.40%, 16.79 mV  2.02%, 14.1 mV   2.4%
two rows as planned            R19     release 1.1       6451cea   12      1.80%, 12.6 mV   1.71%, 11.9 mV   2.4%
two rows, x shift              R19     r19_x10           6451cea   11      2.11%, 14.7 mV   2.07%, 14.5 mV   2.4%
two rows, x shift, y = 59 um   R19     r19_x10_y59       6451cea   11      2.60%, 18.2 mV   2.25%, 15.7 mV   2.4%
one row at y = 25 um           R19     release 1.1       6451cea   6       3.86%, 27.0 mV   3.17%, 22.2 mV   2.4%
=============================  ======  ================  ========  ======  ===============  ===============  =====

The x shift puts the strip's west end 59.9 um from the first bump of each
rail. Every two-row case of R54 meets the 2.4% limit, but the worst of
them, the x shift with rows at y = 59 and 109 um, reads 2.38% on VDD,
16.6 mV against the limit of 16.8 mV, at the leaf clock buffer of lane 0's
output stage in the south-west corner (R53, the earlier candidate:
2.3987%, 16.79 mV). The drop is an estimate, resting on the SRAM views and
charges of section 10, so that offset leaves almost no margin. On R19, release 1.1, the same case reads 2.60% on
VDD, over the limit. The grid has not been changed for it. The top level
should place the array at the planned offset, which leaves 0.52% of the
limit, or at one of the cases above whose drop leaves room, and must not
take the x shift with the rows at the top of the band over release 1.1.

The one-row case still exceeds the limit on both rails after the grid change
of 6983ac2. In R12 the worst drop lay in the eastern half of the strip, at
lane 2's tunnel bank on VDD and beside edit bank 2 on VSS; in R54 it lies
at lane 2's tunnel bank on VDD and at the group table's SRAM on VSS. Two rows of bumps over the outline therefore remain a
condition of integration. The one-row figure is kept as the case of a top
level that gives a row of sites over the block to other use.

Drops in series add, so the specification's limit is shared out between the
levels of the chip. The shares are given in the following table, at the
workload's power. The block's share is the whole 2.4% per rail, from the
feed points on M9 to the cell and macro pins. The package and the bumps are
outside that limit and belong to the chip's own budget.

=================  ======================================  ===========  ==============
Level              Path                                    Share        Used (R54)
=================  ======================================  ===========  ==============
block grid         M9 feed points to cell and macro pins   2.4%         1.88% (VDD)
chip top level     none, the bumps stand over the outline  0            none
package and bumps  outside the on-die limit                chip budget  not analysed
=================  ======================================  ===========  ==============

The block leaves 0.52% of the limit unused in release 1.2 with the planned
offset (0.60% in release 1.1), as margin on power figures that are
estimates (section 10), and 0.02% at the x shift with the rows at y = 59
and 109 um. The top
level has no share, so it must put no grid of its own between the bumps and
the block. If it needs a share, that must come out of what the block leaves
at the offset that the chip uses, and the block must then be checked again
against the smaller bar.

10. SRAM views
==============

The 11 SRAMs are the kit's ``fakeram`` macros, whose views are typical only.
The typical view serves at every corner, with a derate of 10% each way
instead of the 5% of the cells. The figures that rest on these views are
estimates, as listed in the following table.

======================================  ==============================================
Figure                                  Resting on the SRAM views
======================================  ==============================================
setup and hold through the macros       the typical view's arcs, at SS and FF
macro clock to read data, setup, hold   218 ps and 50 ps (specification 13)
block Liberty arcs through the macros   the same typical arcs
power and IR drop                       the views' power, plus the specification's
                                        fixed charge for each macro
DRC and LVS                             the macros' abstracts, the GDS holding the
                                        SRAMs as empty cells
======================================  ==============================================

When the memories' own views at each corner are available, the block's
timing, views, power and IR must be run again with them.

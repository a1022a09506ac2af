================================================================================
Layouts R53 and R54: the routed clock balance, its power recovery, and the trunk
================================================================================

R52 (commit 70c1383, ``runs/layout_r41_r52.rst``) kept every margin but
missed the skew target (51.4 ps at SS against 40 ps) and the port-register
target (16.4 and 16.7 ps off their mean against 15 ps). This record reads
the cause of both on R52's routed tree, gives the step that the flow takes
for it from commit 7280f0a (``flow/clock_balance.tcl``, sourced by the
route hook from commit b732fe4), and the layout R53 that it makes, whose
release runs passed (section 5). Section 6 adds the power recovery of
commit 8f69d72, which puts most of the tree's buffers in RVT, and the
layout R54 that it makes: R54 is the layout of release 1.2 (section 7).
Section 4 reads the trunk of ``flow/clock_trunk.tcl`` (trial T5) at its
cause.

The figures come from:

- ``make clock-report`` and ``make check-layout`` (as in the earlier
  records): cells, clock buffers, insertion and skew at the flops, the port
  registers' distance from their mean, hold buffers by class;
- a per-gate reading of ``build/clock_report/slow.flops.tsv`` against the
  clock gates above each flop, from the final database and from the
  database after the tree step (wires estimated from placement);
- the flow's final report and logs.

1. Cause: the routed tree against the tree step's estimate
==========================================================

The tree builder balances its tree on wires priced on M5 (``set_wire_rc
-clock -layer M5``, ``flow/cts_pre.tcl``). Read after the tree step with
those wires, R52's flops spread 24.0 ps at SS (394.3 to 418.3 ps); routed
and extracted, the same tree, with the same cells and the same leaves for
every flop, spread 51.4 ps (387.5 to 438.8 ps). The change is not the
same for every branch. Grouped by the clock gate above them, the mean
arrival of each branch's flops moved as follows.

==============================  ======  ===========  ========  =======
Branch (clock gate)             Flops   After tree   Routed    Change
                                        (ps)         (ps)      (ps)
==============================  ======  ===========  ========  =======
lane 0 port gate                625     404.0        392.2     -11.8
lane 0 skid buffer 0            609     403.8        393.5     -10.3
lane 0 skid buffer 1            609     404.9        394.1     -10.8
descriptor entry 243            64      402.4        393.6     -8.8
descriptor entry 82             64      408.1        428.9     +20.8
descriptor entry 115            64      408.2        422.6     +14.4
descriptor entry 111            64      404.2        420.2     +16.0
descriptor entry 109            64      405.0        420.1     +15.1
==============================  ======  ===========  ========  =======

Across all 319 gated branches the routed means follow the estimated ones
only loosely (correlation 0.52). The late end of the routed spread is the
descriptor store's entries 0 to 127: each entry's 64 flops lie over up to
126 um of the strip (entry 82's leaf buffers stand from x = 167 to 293 um),
so the net from the gate's first buffer to its leaf buffers is long; on
entry 82 that net takes 29.7 ps routed against 12.2 ps estimated (the
leaf buffers' inputs at 380 to 395 ps against 372 to 378 ps), routed on
M6 and M7 with a via stack at each pin. Entries 128 to 255 lie close
together and come out earlier than estimated. The early end is lane 0's
port and skid branches, 10 to 12 ps earlier routed than estimated.

So the tree builder's own balance is good to 24 ps on its wires, and the
routed wires then move whole branches by -12 to +21 ps. That is also why
the trials of ``runs/layout_r20_r40.rst`` and ``runs/layout_r41_r52.rst``,
which all changed the tree before routing, left the routed skew between
46.5 and 85.3 ps, never below R38's 46.5 ps.

2. The routed clock balance
===========================

Every cell of the tree comes in three flavours of one footprint (RVT, LVT
and SLVT; the tree builder takes LVT), so each cell can be made slower or
faster on the routed database without moving a cell or a wire.
``flow/clock_balance.tcl`` does that after detailed routing, on extracted
wires read for each corner, before the routed timing repair, which then
mends hold and setup against the arrivals that it leaves:

- each step takes the flops latest and earliest at SS and at FF, and the
  port register farthest from the port registers' mean, and proposes for
  each the lowest cell on its path from the leaf up that is not yet tried
  in that direction, one flavour faster for a late flop and slower for an
  early one;
- of these proposals the step keeps the one that lowers the cost most: the
  spread at SS, half the spread at FF, and four times any port register's
  distance from its mean past 13 ps (arrivals late at SS and early at FF,
  about 5% over the midway arrivals that the layout check reads);
- a proposal that raises the cost is undone and its cell is not tried in
  that direction again; clock gates are only made faster, which their
  enables' setup gains as well, and the delay buffers ahead of the port
  clock gates keep their flavour.

Extracted inside the flow's session of two corners, the wires do not reach
both corners alike: on R52's database the spread read 68.4 ps at SS and
37.2 ps at FF, against 56.8 and 40.7 ps with the same extraction written
out and read for each corner, which is how the layout check and sign-off
read it. A first run of the step on the former view (trial T7, main build,
working tree) left 83.6 ps of skew at SS and a port register 40.6 ps off its mean.
The step therefore writes the extraction and reads it for each corner.

Applied to R52's final database with R52's own parasitics (a session
outside the flow), the step kept 43 swaps of 84 tried, in 31 s, and the
layout check read 33.0 ps of skew at SS and 35.8 ps at FF, and port
registers 12.9 and 13.1 ps off their mean. In the flow (R53) it kept 41
swaps of 91 tried: 32 tree buffers from LVT to SLVT (28 ``BUFx12f``, 2
``BUFx16f``, 2 ``BUFx24``) and 9 from LVT to RVT (8 ``BUFx12f``, 1
``BUFx16f``); no clock gate changed.

A trial that freed the kit's ``HB*xp67`` delay cells for the routed hold
repair (trial T8, main build, working tree) inserted the same 4,532 hold cells
with the same slacks as R53: the repair already takes them (3,152 ``HB1xp67``, 478 ``HB2xp67``,
622 ``HB3xp67`` and 311 ``HB4xp67`` of R53's hold cells), so the change
was not kept.

3. Before and after
===================

==============================================  ============  ============  ============
Figure                                          R19           R52           R53
==============================================  ============  ============  ============
placed cells                                    132,504       124,788       124,834
clock buffers (without the 11 SRAM buffers)     2,715         2,423 and 2   2,423 and 2
                                                              delay         delay
insertion at flops, SS (ps)                     367.4-437.9   387.5-438.8   388.7-421.7
skew at flops, SS and FF (ps)                   70.4, 63.0    51.4, 43.5    33.0, 35.8
port registers off their mean, SS and FF (ps)   28.9, 27.0    16.4, 16.7    12.9, 13.1
hold buffers, all                               13,200        4,615         4,661
hold buffers, SRAM input                        1,137         379           385
hold buffers, SRAM output                       169           216           215
hold buffers, input port                        2,511         1,541         1,530
hold buffers, output port                       4,815         0             0
hold buffers, scan link                         3,057         1,144         1,127
hold buffers, flop data                         1,275         1,323         1,390
hold buffers, other                             236           12            14
setup at SS, flow (ps)                          +35.4         +37.9         +35.5
hold at FF, flow (ps)                           +12.1         +12.8         +12.8
global-route overflow (tracks)                  934           3,478         3,478
==============================================  ============  ============  ============

R53 is R52 up to detailed routing, cell for cell, so its overflow is
R52's. The balance met the skew and port-register targets; the hold
buffers on SRAM outputs (215) and on flop data (1,390) stay over R19's
counts (169 and 1,275). The sample paths of these two classes in ``make
clock-report`` would meet hold without their buffers (by 91 to 98 ps on
the SRAM outputs of edit bank 0, 15 to 20 ps on lane 0's skid-to-output
paths), so the buffers serve other ends of the nets they drive or were
set against timing that the repair's later rounds changed; which of the
two was not traced. Sign-off's figures for R53 (setup, hold, power, clock power, IR)
are in section 5.

4. The trunk read at its cause (trial T6)
=========================================

Trial T5 (``runs/closure_t1_r12.rst``) put the trunk of
``flow/clock_trunk.tcl`` above the tree builder and was stopped after the
tree with its registers 435 ps apart. Trial T6 ran the same trunk
(``CLOCK_TRUNK=1``, the tree builder's options of R53 without
``-clone_clock_gates`` below the taps) on R53's placement, up to the tree
step, in a copy of the main build. Read after the tree:

- The trunk hands the taps the sinks of the clock port's net by stretch of
  the strip: 4,947 sinks (the ungated flops and the 319 clock gates' clock
  pins), of which the eight taps took 1, 305, 824, 813, 2,378, 399, 227 and
  0. Most flops (35,437) lie behind clock gates, whose nets the tree
  builder builds each on its own below the gate (``-clk_nets``), with no
  balance between a tap's tree and the gated trees below it. A tap with
  2,378 sinks needs a deeper tree than one with 227, and one tap drives
  nothing: the trunk's equal wire to every tap does not make equal
  arrivals, because the loads under the taps follow where the sinks lie,
  not their count. That is the cause of T5's spread, where the taps
  reached 69 to 167 ps and the gated trees came on top of them.
- In today's flow the tree step then builds a tree above the taps again:
  the taps' inputs lie at 125.9 to 360.0 ps, so the trunk's equal wire
  lengths no longer hold, and the spread after the tree is 23.7 ps at SS,
  the tree builder's own figure (24.0 ps in R52) with 3,990 clock buffers
  against 2,434.

The trunk as written thus gains nothing over the tree builder's tree, and
costs 1,556 more buffers. A trunk that serves the strip would need its
taps balanced by the load and the depth below them, the gated trees
included, which is the tree builder's own work. The layout keeps the tree
builder's tree, the port clock gates matched to it after the repair
(``flow/cts_post.tcl``) and the routed balance above, which answers the
cause of section 1, the routed wires, where it acts. T6 was not taken past
the tree.

5. Release runs of R53
======================

These runs made R53 a candidate that passed every sign-off check; R54
(section 6) then met more of the targets, and became release 1.2. The
runs of R53 are kept in ``runs/signoff_r53.txt``.


From a clean checkout of commit b732fe4 beside the locked limits, on a
build of its own, the flow rebuilt R53 from synthesis (the main build's R53
and T8 had the same cells, skew and slacks). ``make signoff RECORD=1`` ran
the project's checks and the sign-off command (SIGNOFF PASS, 28 passed),
``make release`` ran the sign-off command with its release bars on the
same build, side by side (SIGNOFF PASS, 29 passed), and ``make
ir-offsets`` and ``make handoff`` followed on the same build
(``runs/signoff_r53.txt``). Sign-off's figures for R53 against the targets
of release 1.2 are given in the following table.

=====================================  ==============  ===============  ===============  ===============  ======
Figure                                 R19             Target           R52              R53              Met
=====================================  ==============  ===============  ===============  ===============  ======
hold buffers, all                      13,200          6,600 or fewer   4,615            4,661            yes
hold buffers, output-port paths        4,815           100 or fewer     0                0                yes
hold buffers, SRAM inputs              1,137           1,137 or fewer   379              385              yes
hold buffers, SRAM outputs             169             169 or fewer     216              215              no
hold buffers, input-port paths         2,511           2,511 or fewer   1,541            1,530            yes
hold buffers, scan links               3,057           3,057 or fewer   1,144            1,127            yes
hold buffers, flop data                1,275           1,275 or fewer   1,323            1,390            no
hold buffers, other                    236             236 or fewer     12               14               yes
skew at flops, SS                      70.4 ps         40 ps or less    51.4 ps          33.0 ps          yes
port registers off their mean, SS      28.9 ps         15 ps or less    16.4 ps          12.9 ps          yes
port registers off their mean, FF      27.0 ps         15 ps or less    16.7 ps          13.1 ps          yes
clock buffers                          2,715           fewer            2,423 and 2      2,423 and 2      yes
clock network power, TT                9.42 mW         below R19's      9.57 mW          9.60 mW          no
power at TT, peak workload             127.45 mW       below R19's      126.16 mW        126.21 mW        yes
setup at SS (sign-off)                 +40.8 ps        +24.7 ps, more   +25.1 ps         +24.72 ps        yes
hold at FF (sign-off)                  +10.1 ps        +6 ps or more    +12.7 ps         +12.7 ps         yes
IR drop, two rows as planned           1.80%           2.16% or less    1.89%            1.89%            yes
IR drop, worst two-row offset          2.60%           2.4% or less     not run          2.3987%          yes
global-route overflow                  934             none             3,478            3,478            no
router violations                      0               none             0                0                yes
=====================================  ==============  ===============  ===============  ===============  ======

R53 keeps every margin, two of them narrowly: setup at SS is +24.72 ps
against +24.7 ps, on the same path as in R52 (``scan_in[18]`` to the scan
input of ``u_input_stage.data_q[237]``, 0.4 ps less than there), and
the worst two-row offset drops 16.79 mV against 16.8 mV. It misses the
clock power (9.60 mW, 0.18 mW over R19's and 0.03 mW over R52's, whose
tree differs only by the balance's 41 swaps), two
hold-buffer classes and the overflow before detailed routing (section 3).
Of the clock network's 9.60 mW, 5.81 mW is the switching of its nets' wire
and pins and 3.77 mW the internal power of its cells (the power check's
``power/instances.tsv``, summed over its clock group); an RVT tree, whose
``BUFx12f`` has about 4% less internal power and input capacitance than
LVT, would take some 0.15 mW off the second part. It was not tried.

6. Power recovery: T9, T10 and R54
==================================

Of R53's 9.60 mW of clock network power, 3.77 mW is the internal power of
the tree's cells. The tree builder takes LVT buffers; the RVT ``BUFx12f``
has 3 to 5% less internal power at TT over the same slews and 4% less input
capacitance (2.34 against 2.44 fF). Two ways of using it were tried, both
in the main build on R53's flow:

- T9: every tree buffer in RVT before the balance (2,434 cells). The
  balance then started from 74.2 ps of spread at SS (late arrivals, about
  5% over midway) and stopped at 52.4 ps; the layout check read 48.3 ps of
  skew at SS, port registers 24.0 ps off their mean, the flow's setup at SS
  fell to +6.1 ps, and the clock network drew 9.21 mW (sign-off's power
  check, run alone). An RVT buffer is slower by more on the long, loaded
  nets than on the short ones, so the tree's balance does not survive a
  change of every cell.
- T10: the balance as in R53, then each LVT buffer, the deepest first,
  tried in RVT and kept where the balance's cost stays within 0.05 of the
  balanced tree's. It kept 1,506 buffers in RVT, and the layout check read
  32.1 ps of skew at SS and 32.8 ps at FF, port registers 12.6 and 11.9 ps
  off their mean. Sign-off's timing check, run alone, read +39.5 ps of
  setup at SS and +12.7 ps of hold at FF, and its power check 9.47 mW for
  the clock network and 126.03 mW in all. The routed repair put in fewer
  hold buffers, and every class came within its target (SRAM outputs 120,
  flop data 1,096).

Commit 8f69d72 makes T10's recovery part of the balance. R54 is its
layout, made by the release runs of section 7 in a clean checkout; it
came out as T10, cell for cell in every figure read (124,556 cells, the
same skew, port registers and hold census). Its tree has 1,515 cells in
RVT, 887 in LVT and 34 in SLVT (by name, with the SRAM clock buffers and
the delay buffers), and its flops are clocked 431.6 ps after the pin on
average at SS, 29 ps later than R53's.

=====================================  ==============  ===============  ===============  ===============  ======
Figure                                 R19             Target           R53              R54              Met
=====================================  ==============  ===============  ===============  ===============  ======
hold buffers, all                      13,200          6,600 or fewer   4,661            4,383            yes
hold buffers, output-port paths        4,815           100 or fewer     0                69               yes
hold buffers, SRAM inputs              1,137           1,137 or fewer   385              390              yes
hold buffers, SRAM outputs             169             169 or fewer     215              120              yes
hold buffers, input-port paths         2,511           2,511 or fewer   1,530            1,449            yes
hold buffers, scan links               3,057           3,057 or fewer   1,127            1,254            yes
hold buffers, flop data                1,275           1,275 or fewer   1,390            1,096            yes
hold buffers, other                    236             236 or fewer     14               5                yes
skew at flops, SS                      70.4 ps         40 ps or less    33.0 ps          32.1 ps          yes
port registers off their mean, SS      28.9 ps         15 ps or less    12.9 ps          12.6 ps          yes
port registers off their mean, FF      27.0 ps         15 ps or less    13.1 ps          11.9 ps          yes
clock buffers                          2,715           fewer            2,423 and 2      2,423 and 2      yes
clock network power, TT                9.42 mW         below R19's      9.60 mW          9.47 mW          no
power at TT, peak workload             127.45 mW       below R19's      126.21 mW        126.03 mW        yes
setup at SS (sign-off)                 +40.8 ps        +24.7 ps, more   +24.72 ps        +39.5 ps         yes
hold at FF (sign-off)                  +10.1 ps        +6 ps or more    +12.7 ps         +12.7 ps         yes
IR drop, two rows as planned           1.80%           2.16% or less    1.89%            1.88%            yes
IR drop, worst two-row offset          2.60%           2.4% or less     2.3987%          2.38%            yes
global-route overflow                  934             none             3,478            3,478            no
router violations                      0               none             0                0                yes
=====================================  ==============  ===============  ===============  ===============  ======

R54 meets every hold-buffer target, the skew and port-register targets,
the clock-buffer and total-power targets, and every margin but the
overflow, with setup at SS at +39.5 ps (``cp_ready[0]`` to a lane 0 output
count register) against R53's +24.72 ps. Its clock network draws 9.47 mW,
0.05 mW over R19's 9.42 mW: the clock power target stays missed, after the
three tree changes of ``runs/layout_r41_r52.rst`` (R42 to R44) and the two
flavour changes above (T9, T10). The overflow before detailed routing is
R53's and R52's (3,478 tracks).

7. Release runs of R54
======================

From a clean checkout of commit 8f69d72 beside the locked limits, on a
build of its own, the flow rebuilt R54 from synthesis. ``make signoff
RECORD=1`` ran the project's checks and the sign-off command (SIGNOFF
PASS, 28 passed), ``make release`` ran the sign-off command with its
release bars on the same build, side by side (SIGNOFF PASS, 29 passed, the record check passing 59 of 59 items), the five
other two-row offsets of the bump array ran on the same build, and ``make
handoff`` and ``make handoff-bad`` passed (``runs/release_1.2.txt``). The
figures of section 6 are those of these runs.

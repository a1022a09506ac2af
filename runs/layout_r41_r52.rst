==========================================================
Layouts R41 to R52: port clock gates and the clock power
==========================================================

The candidate R38 (commit ec27624, ``runs/layout_r20_r40.rst``) met the
hold-buffer and clock-buffer targets of release 1.2 but lost the setup
margin: its worst path at SS ran from ``cp_ready[0]`` to the enable of lane
0's port clock gate, +20.1 ps at sign-off against the margin of 24.7 ps.
The runs below start from R38's netlist, floorplan and placement (a copy of
its build), and redo the clock tree step and all that follows. They change
the port clock gates after the tree, and the tree builder's settings for the
clock power. R52 was the candidate for release 1.2: first a trial of
commit a51ce3e, then made again from a clean checkout of commit 70c1383 by
a sign-off run (section 7). R53 (``runs/layout_r53.rst``) adds the routed
clock balance to R52's flow and is the layout of release 1.2. 70c1383 names the net after each delay buffer
apart from the buffer, which a51ce3e had named alike, so that the netlist
declared the name twice and the sign-off command's equivalence check
stopped on it; the two builds are the same cell for cell.

The figures come from:

- ``make clock-report`` and ``make check-layout``, as in
  ``runs/layout_r20_r40.rst``: cells, clock buffers (without the 11 SRAM
  clock buffers), insertion and skew at the flops, the port registers'
  distance from their mean, hold buffers by class.
- ``make clock-power`` (``scripts/clock_power.tcl``, commit 2dff793), run
  with ``CLOCK_POWER_ACTIVITY`` set to R38's sign-off activity file: the
  clock network's power at TT on the flow's extraction, with the
  activities that R38's sign-off run gave each clock gate's enable and
  output. It reads R19 at 9.710 mW and R38 at 9.833 mW, 3.1% and 3.0% over
  their sign-off power checks (9.42 and 9.55 mW), in the same order. It is
  a figure to compare trees by; the sign-off figure is the one of record.
- The flow's final report (setup at SS and hold at FF on extracted wires,
  constraints ``constraints/flow.sdc``) and the global-route log (tracks
  over capacity after the first global route's last pass).

R41 to R43 ran before ``make clock-power`` existed, and their builds were
deleted before it was run: their clock power is the first screening
(tree cells named ``clk*``, no SRAM clock buffers, activities at the gates'
outputs only), which read R19 at 9.422 mW and R38 at 9.545 mW. Their
overflow is read from the flow's own log. The same screening is given for the later runs where
it was taken. R42 and R43 were first made with ``make clock-report`` run
without the run's own tree settings, which rebuilt them with the default
ones; both were made again, and only the second builds are reported.

1. Runs
=======

=====  ==============================  ===============================================================
Run    Source                          Change against R38
=====  ==============================  ===============================================================
R41    working tree of c00ecb4         port clock gates (one a lane) swapped to SLVT before the tree
R42    working tree of c00ecb4         R45 with tree buffers ``BUFx12f`` and ``BUFx16f`` only
R43    working tree of c00ecb4         R45 with tree buffers ``BUFx12f`` only, as in R19
R44    working tree of c00ecb4         R45 with the tree's slew aim at the registers set to 50 ps
                                       (``-max_slew 50``; the tree had reached 56.6 ps unasked)
R45    working tree of c00ecb4         port clock gates swapped to SLVT after the tree, before the
                                       repair
R46    working tree of c00ecb4         R45 with a ``BUFx2`` ahead of each gate's clock pin, of the
                                       size that brings the gated clock nearest its SS arrival
R47    working tree of c00ecb4         R46 with ``set_opt_config -area_per_period 20`` in the repair
                                       on extracted wires
R48    working tree of c00ecb4         R46 with the gates changed after the repair instead of before
R49    working tree of c00ecb4         R48 with a choice of gate sizes 1 to 4 in LVT and SLVT
R50    working tree of c00ecb4         R49 matched at SS and FF alike
R51    working tree of c00ecb4         R50 with the first tree buffer below each gate resized too,
                                       and the arrival read at a register below the gate
R52    a51ce3e, 70c1383                R51 with larger sizes for that buffer as well: the release 1.2
                                       candidate
=====  ==============================  ===============================================================

Every run ended its detailed routing with no violation. R47 came out the
same as R46 to the last cell, and R50 the same as R49: the settings changed
nothing that the runs chose.

2. Before and after
===================

Hold buffers by the class of the path they serve:

=====  ======  ======  ======  ======  ======  ======  ======  ======
Run    SRAM    SRAM    Input   Output  Scan    Flop    Other   All
       input   output  port    port    link    data
=====  ======  ======  ======  ======  ======  ======  ======  ======
R19    1,137   169     2,511   4,815   3,057   1,275   236     13,200
R38    386     166     1,613   0       1,155   874     21      4,215
R41    33      141     1,172   1,944   1,036   881     21      5,228
R42    30      282     1,594   177     1,750   528     10      4,371
R43    350     233     1,439   997     1,448   528     30      5,025
R44    356     163     1,928   0       1,184   567     76      4,274
R45    375     122     1,320   1,051   1,137   840     25      4,870
R46    376     147     1,554   0       1,176   1,850   37      5,140
R48    381     202     1,679   0       1,145   1,785   8       5,200
R49    380     194     1,612   0       1,125   1,819   39      5,169
R51    391     192     1,604   0       1,124   1,714   31      5,056
R52    379     216     1,541   0       1,144   1,323   12      4,615
=====  ======  ======  ======  ======  ======  ======  ======  ======

Cells, clock tree, timing and power:

=====  =======  ======  =============  ===========  ===========  =========  =========  =======  =======  ========
Run    Cells    Clock   Insertion SS   Skew SS,     Port regs    Clock      Clock      Setup    Hold     Overflow
                bufs    (ps)           FF (ps)      off mean,    power,     power,     SS (ps)  FF (ps)
                                                    SS, FF (ps)  estimate   first
                                                                 (mW)       screen
                                                                            (mW)
=====  =======  ======  =============  ===========  ===========  =========  =========  =======  =======  ========
R19    132,504  2,715   367.4 - 437.9  70.4, 63.0   28.9, 27.0   9.710      9.422      +35.4    +12.1    934
R38    124,413  2,423   387.0 - 433.5  46.5, 46.3   18.7, 18.4   9.833      9.545      +25.9    +12.9    3,210
R41    126,174  2,407   385.6 - 446.9  61.2, 49.3   23.3, 19.7   -          9.475      +34.8    +8.6     3,537
R42    126,224  3,725   385.5 - 447.3  61.9, 44.3   39.8, 28.5   -          11.014     +35.2    +13.6    4,694
R43    126,334  2,715   363.0 - 422.9  60.0, 44.8   28.8, 22.3   -          9.494      +37.4    +13.7    3,462
R44    124,273  2,305   379.2 - 464.5  85.3, 60.9   40.0, 29.8   9.803      9.518      +37.0    +13.1    3,507
R45    125,075  2,423   371.7 - 435.2  63.4, 40.2   21.4, 16.8   9.836      9.549      +27.5    +12.3    3,332
R46    125,301  2,426   389.6 - 446.9  57.4, 50.1   17.2, 16.1   9.849      9.553      +31.8    +12.6    3,004
R48    125,797  2,426   387.9 - 436.3  48.4, 39.3   15.3, 17.4   9.851      9.555      +38.2    +12.9    2,978
R49    125,355  2,426   384.8 - 436.7  51.9, 45.2   14.8, 16.1   9.852      -          +37.1    +12.9    3,269
R51    125,247  2,426   389.0 - 441.9  52.9, 44.4   17.8, 17.3   9.837      -          +36.3    +12.8    3,420
R52    124,788  2,425   387.5 - 438.8  51.4, 43.5   16.4, 16.7   9.854      -          +37.9    +12.8    3,478
=====  =======  ======  =============  ===========  ===========  =========  =========  =======  =======  ========

Clock buffers exclude the 11 SRAM clock buffers and include the delay
buffers ahead of the port clock gates (3 in R46 to R51, 2 in R52).
R42's and R44's port registers lie 39.8 and 40.0 ps off their mean at SS,
past sign-off's window of 30 ps. Setup and hold are the flow's; sign-off's
figures for R52 are in section 7.

3. Setup: the port clock gates
==============================

Each lane's output stage has a port clock gate, whose enable comes from
``cp_ready`` in the same cycle and is checked against the gate's own clock
pin, which lies a branch above the port registers that the budget counts
from. In R38 the check at lane 0's gate was the block's worst path at SS:
the reference register clocked at 435.2 ps (late), the input's 455 ps
budget, 92 ps through the port buffer, an ``AO21`` and an ``AND2``, against
the gate clocked at 187.4 ps with a setup time of 67.1 ps (``ICGx1`` in
RVT). The repair on extracted wires gained 2.5 ps on it and stopped (R47:
more area allowed gained nothing).

The Liberty tables give the enable's setup time at SS as 57 to 67 ps for
``ICGx1`` in RVT, 41 to 54 ps in LVT and 34 to 49 ps in SLVT over the same
slew index, so a faster gate gains at least 15 ps there. But the faster
gate also clocks its branch earlier, and that branch holds the lane's port
registers, whose hold margins are a few picoseconds:

- Swapped before the tree (R41), the three gates moved the whole tree: skew
  61.2 ps at SS and 1,944 hold buffers on output-port paths.
- Swapped after the tree (R45), the branches came 11 to 17 ps early at SS,
  and the output-port paths took 1,051 hold buffers.
- With a ``BUFx2`` ahead of each gate's clock pin, chosen by the SS arrival
  (R46 before the repair, R48 after it), the branches came 5 to 8 ps late,
  and the flop-data paths into the lanes' output registers took 1,785 to
  1,850 hold buffers (R38: 874). Before the repair, the repair took other
  paths and skew rose to 57.4 ps (R46); after it, skew was 48.4 ps (R48).
- With a choice of gate sizes (R49), the SLVT cells gained less at FF than
  the buffer added there, and the lanes' output registers came 3 to 4 ps
  late at FF (cp_data means 249.2 ps against 245.3 ps in R38's lane 0).
- Matching SS and FF by the larger shift (R50) chose as R49. With the first
  tree buffer below each gate resized too, and the arrival read at a
  register below the gate (R51, R52), the branches lie within 3.8 ps of
  their arrivals as built at both corners. R52 chose for lanes 0 and 2 an
  ``ICGx1`` in LVT, lane 0 with a ``BUFx2`` ahead and the buffer below
  resized from ``BUFx24`` to ``BUFx10``, lane 2 with no buffer and the
  buffer below from ``BUFx12f`` to ``BUFx24``; lane 1 an ``ICGx2`` in SLVT
  with a ``BUFx2`` ahead.

The flow reads R52's setup at SS at +37.9 ps, against +25.9 ps for R38, and
its worst path is no longer a port path. The flop-data class still takes
1,323 hold buffers against R19's 1,275 and R38's 874. R46 to R52 differ from
R38 by three gates and up to three buffers, and their flop-data counts run
from 1,323 to 1,850 and their SRAM-output counts from 147 to 216; the
routed tree and the hold repair answer so small a change with changes of
this size, so R38's 874 and 166 are not a floor that another run would
reach.

4. Clock network power
======================

Three trees were built for the clock power, each from the tree builder with
R45's settings otherwise:

1. ``BUFx12f`` and ``BUFx16f`` only (R42), so that no ``BUFx24`` (16.8 uW
   each in R38's sign-off run, five times a ``BUFx12f``) is used: the
   builder made 3,725 buffers, and the first screening read 11.01 mW. The
   port registers lay 39.8 ps off their mean.
2. ``BUFx12f`` only, R19's tree buffer, with the repairs of R38 (R43): 2,715
   buffers, as in R19, and 9.494 mW by the first screening against 9.422
   for R19 and 9.545 for R38.
3. A slew aim of 50 ps at the registers (R44; R38's tree reached 56.6 ps
   with the default aim, and sign-off's limit on clock pins is 60 ps at
   TT): 2,305 buffers, 5% fewer than R38, and 9.803 mW against 9.833 for
   R38 and 9.710 for R19. Skew rose to 85.3 ps and the port registers lay
   40.0 ps off their mean.

None reached R19's clock power. The clock network's power follows its wire
and the registers' clock pins, which every tree drives alike (140 to 150 mm
of clock wire in R38 to R44, by the tree builder's report), more than the
count of its buffers: R44 has 5% fewer buffers than R38 and 0.3% less
clock power. R52's estimate is 9.854 mW, 1.5% over R19's; its sign-off
figure is in section 7. The target stays open.

5. Skew and port registers
==========================

R52's skew at SS is 51.4 ps (R38 46.5, R19 70.4) and its port registers lie
16.4 and 16.7 ps off their mean (R38 18.7 and 18.4, R19 28.9 and 27.0). The
best skew of these runs is R48's 48.4 ps, and the nearest port registers
R49's 14.8 ps at SS (16.1 at FF). The 40 ps and 15 ps targets are missed;
the attempts at them are in ``runs/layout_r20_r40.rst`` (five at the skew,
three at the port registers) and above (the gate changes of R45 to R52). In
R52 the latest flops at SS are those of a descriptor-store entry behind its
own clock gate (438.8 ps), and the lanes' port registers span 387.5 to
416.8 ps below their three gates.

6. Global-route overflow
========================

The overflow before detailed routing is 2,978 to 4,694 tracks in these
runs (R38 3,210, R19 934). The detailed router cleared it in every run with
no violation. The margin of no overflow before detailed routing is not met.

7. Sign-off run of R52
======================

From a clean checkout of commit 70c1383 beside the locked limits, the flow
rebuilt R52 from synthesis; its final netlist is R52's trial netlist but for
the name of the two delay buffers' nets. ``make signoff RECORD=1`` then
ran the project's checks and the sign-off command: SIGNOFF PASS, 28
passed. ``make release``, started beside it, ran out of memory when both
runs reached the power check's activity simulation, was started again with
three jobs, and had passed every check up to routing when the machine was
replaced; the build went with it. The same commit was built again on the
new machine, where the flow repeated R52 (124,788 cells, setup +37.89 ps,
hold +12.84 ps), and both runs were started again and stopped after 15
minutes, once R53 had met the skew and port-register targets; R52's
release runs were not made again. Its excerpts below come from the first
sign-off run, whose output is not kept.

Sign-off's figures for R52 against R38 and R19 are given in the following
table.

=====================================  ==============  ===============  ===============  ===============  ======
Figure                                 R19             Target           R38              R52              Met
=====================================  ==============  ===============  ===============  ===============  ======
hold buffers, all                      13,200          6,600 or fewer   4,215            4,615            yes
hold buffers, output-port paths        4,815           100 or fewer     0                0                yes
hold buffers, SRAM inputs              1,137           1,137 or fewer   386              379              yes
hold buffers, SRAM outputs             169             169 or fewer     166              216              no
hold buffers, input-port paths         2,511           2,511 or fewer   1,613            1,541            yes
hold buffers, scan links               3,057           3,057 or fewer   1,155            1,144            yes
hold buffers, flop data                1,275           1,275 or fewer   874              1,323            no
hold buffers, other                    236             236 or fewer     21               12               yes
skew at flops, SS                      70.4 ps         40 ps or less    46.5 ps          51.4 ps          no
port registers off their mean, SS      28.9 ps         15 ps or less    18.7 ps          16.4 ps          no
port registers off their mean, FF      27.0 ps         15 ps or less    18.4 ps          16.7 ps          no
clock buffers                          2,715           fewer            2,423            2,423 and 2      yes
clock network power, TT                9.42 mW         below R19's      9.55 mW          9.57 mW          no
power at TT, peak workload             127.45 mW       below R19's      126.32 mW        126.16 mW        yes
setup at SS (sign-off)                 +40.8 ps        +24.7 ps, more   +20.1 ps         +25.1 ps         yes
hold at FF (sign-off)                  +10.1 ps        +6 ps or more    +12.7 ps         +12.7 ps         yes
IR drop, two rows as planned           1.80%           2.16% or less    1.89%            1.89%            yes
global-route overflow                  934             none             3,210            3,478            no
router violations                      0               none             0                0                yes
=====================================  ==============  ===============  ===============  ===============  ======

R52 keeps every margin of timing and IR drop, and passes the targets of
the hold-buffer total, the output-port paths, four of the six other
classes, the clock buffers and the total power. It misses the skew, the
port registers, the clock power, two hold-buffer classes and the overflow
before detailed routing (which R19 missed too); sections 3 to 6 give the
attempts at each and their best figures. Its worst setup path at SS runs in
the functional mode from ``scan_in[18]`` to the scan input of
``u_input_stage.data_q[237]``, through four hold buffers that the repair
after routing put in for the scan path's hold at FF.

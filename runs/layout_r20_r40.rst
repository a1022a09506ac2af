==============================================================
Layouts R20 to R40: clock tree and hold repair for release 1.2
==============================================================

Release 1.2 recovers the clock tree and the hold repair of release 1.1
(layout R19, commit 6451cea), in the same outline, floorplan and netlist.
The causes read on R19 before any change are in ``runs/clock_r19.rst``.
Every run below starts from the synthesis of the release 1.1 RTL, which is
unchanged, and changes only the clock tree, the scan order after the tree
and the repairs. R38 is the candidate for release 1.2, made from a clean
checkout of commit ec27624 by ``make signoff RECORD=1``. It meets the hold
and clock-buffer targets and passes sign-off, but its setup slack at SS is
+20.1 ps, below the block's margin of 24.7 ps, so it is not released and
release 1.1 stays the release of record (section 8).

The figures come from:

- ``make clock-report`` (``scripts/clock_report.tcl`` on the final
  database with the flow's extraction, at SS and FF, with
  ``constraints/flow.sdc``): clock buffers, arrivals at the flops, port
  registers, and hold buffers by class (``scripts/hold_census.py``). Clock
  buffers exclude the 11 SRAM clock buffers. Insertion and skew are at
  the flops.
- ``make check-layout`` on each run's build: "port registers off their
  mean", the largest distance of a port register (every register that a
  port reaches or that reaches a port, in groups by port) from the mean
  of all of them, at SS and FF, as release 1.1 gave it. R20 to R28 have
  no such figure.
- The flow's final report (setup at SS and hold at FF on extracted wires)
  and its global-route log. Overflow is the count of tracks over capacity
  after the first global route's last pass, before the repair after global
  routing (R19: 934 on this count; the 725 of ``runs/layout_r14_r19.rst``
  was read after that repair).
- Power: the sign-off command's power check alone (``signoff run
  signoff/barinas_mre.toml --only power``) on each run's build, at TT on
  the peak workload: the clock network's power and the block's total.
- Cells: placed cells of the final netlist, without the 11 SRAMs.

R20 to R28 ran in an earlier session, on working trees of commit 83ae80d
with the options named below. Their builds were lost with that machine, so
only the figures read at the time are given, and their power was not
measured. R24 was made again from commit 4bee32e, and its figures came out
the same to the last digit, as did R19's from a fresh build of commit
6451cea (the flow repeats at a fixed thread count of 8).

1. Runs
=======

=====  ==============================  ==================================================================
Run    Commit, options                 Change against R19
=====  ==============================  ==================================================================
R19    6451cea                         release 1.1
R20    83ae80d, working tree           no repair after global routing; tree buffers at most 80 um apart;
                                       scan leaves latest first
R21    83ae80d, working tree           R20 with port-register latencies of -8 ps (inputs) and +5 ps
                                       (outputs) built as skew
R22    83ae80d, working tree           repair after global routing for setup only; tree and later
                                       estimates by the extraction rules; scan leaves latest first
R23    83ae80d, working tree           R19's tree; setup-only repair after global routing; scan leaves
                                       latest first
R24    4bee32e                         R23 with tree buffers ``BUFx12f``, ``BUFx16f`` and ``BUFx24``
R25    83ae80d, working tree           R23 with the routed tree trimmed: early leaves delayed, late
                                       leaves raised a level
R26    83ae80d, working tree           R24 with early leaves delayed on the routed tree
R27    83ae80d, working tree           R24 with latencies of -8 and +5 ps and the trim of R26
R28    83ae80d, working tree           R24 with the design routed globally again after the repair
R29    4bee32e, offsets -8 and +5 ps   R24 with the latencies of R21 built as skew, no trim
R30    4bee32e, extraction rules       R24 with the SRAM clock taps and the repair after the tree on
       after the tree                  wires estimated by the extraction rules
R31    4bee32e, extraction rules       R24 with the tree, the taps and the repair estimated by the
       from the tree on                extraction rules
R32    23f6287, targets -8 and +4 ps   R24 with port-register taps chosen on estimated arrivals
R33    23f6287, targets -8 and +4 ps   R30 with the taps of R32
R34    23f6287, targets -12 and +6 ps  R30 with taps at other targets
R35    aa201c9                         R30's settings from a clean checkout, the first release run;
                                       stopped in sign-off once R37 had come out
R36    2f71c27, setup-only repair      R30 with the repair after the tree for setup only, hold left to
       after the tree                  the repair on extracted wires
R37    2f71c27 as edited in ec27624    R24 with the repair after the tree for setup only: the flow of
                                       commit ec27624, run before that commit
R38    ec27624                         candidate for release 1.2: R37's settings, clean checkout
R39    eb000ed, port gates copied in   R37 with each port clock gate copied before the tree, one copy
       groups of 48                    for each 48 of its registers by place
R40    eb000ed, groups of 160          R39 with one copy for each 160 registers
=====  ==============================  ==================================================================

Every run of this session ended its detailed routing with no violation.

2. Before and after
===================

Hold buffers by the class of the path they serve:

=====  ======  ======  ======  ======  ======  ======  ======  ======
Run    SRAM    SRAM    Input   Output  Scan    Flop    Other   All
       input   output  port    port    link    data
=====  ======  ======  ======  ======  ======  ======  ======  ======
R19    1,137   169     2,511   4,815   3,057   1,275   236     13,200
R20    -       -       -       1,131   -       -       -       6,746
R21    -       -       2,261   0       -       3,504   -       -
R22    115     0       2,100   494     1,302   1,429   79      5,519
R23    1,128   174     2,490   175     1,363   769     228     6,327
R24    1,179   277     2,697   0       1,080   992     107     6,332
R26    -       -       -       -       -       -       -       7,694
R29    227     446     2,465   1       1,376   1,619   154     6,288
R30    473     0       2,999   0       1,057   881     155     5,565
R31    415     0       2,409   1,337   1,028   1,377   128     6,694
R32    1,247   146     2,499   217     1,087   1,030   101     6,327
R33    589     0       2,537   20      1,096   796     103     5,141
R34    499     0       2,515   238     1,056   1,299   129     5,736
R35    473     0       2,999   0       1,057   881     155     5,565
R36    370     0       1,564   0       1,179   1,087   74      4,274
R37    386     166     1,613   0       1,155   874     21      4,215
R38    386     166     1,613   0       1,155   874     21      4,215
=====  ======  ======  ======  ======  ======  ======  ======  ======

Cells, clock tree, timing and power (a dash: not read, or the build was
lost):

=====  =======  ======  =============  ===========  ===========  =======  =======  =======  =======  ========
Run    Cells    Clock   Insertion SS   Skew SS,     Port regs    Clock    Total    Setup    Hold     Overflow
                bufs    (ps)           FF (ps)      off mean,    power    power    SS (ps)  FF (ps)
                                                    SS, FF (ps)  (mW)     (mW)
=====  =======  ======  =============  ===========  ===========  =======  =======  =======  =======  ========
R19    132,504  2,715   367.4 - 437.9  70.4, 63.0   28.9, 27.0   9.42     127.45   +35.4    +12.1    934
R20    -        3,930   -              69.0, -      -            -        -        -104     -        -
R21    -        -       -              53.7, -      -            -        -        -339     -        -
R22    -        3,523   -              50.7, -      -            -        -        +25.6    -        3,904
R23    -        2,715   -              58.6, 50.4   -            -        -        +35.9    -        2,856
R24    126,473  2,423   387.7 - 435.7  47.9, 40.3   18.9, 18.2   9.55     126.32   +29.7    +12.7    3,797
R25    -        -       -              126, -       -            -        -        -        -        -
R26    -        -       -              63.6, -      -            -        -        -        -        -
R27    -        2,840   -              -            -            -        -        +12.1    -        -
R28    -        -       -              -            -            -        -        +28.3    -        4,154
R29    127,384  2,840   427.9 - 494.0  66.2, 57.9   16.3, 18.6   -        -        +11.9    +14.2    5,807
R30    127,159  2,423   379.5 - 436.1  56.6, 48.8   21.8, 21.1   9.54     125.92   +37.0    +12.7    3,409
R31    127,567  2,416   384.8 - 438.0  53.2, 42.8   15.8, 15.6   -        -        +1.3     +14.5    3,065
R32    126,954  2,423   372.8 - 445.2  72.4, 50.0   28.3, 21.5   -        -        +23.2    +12.7    3,144
R33    126,181  2,423   368.9 - 441.2  72.4, 49.7   26.3, 25.6   -        -        +23.4    +12.7    3,150
R34    126,637  2,422   363.8 - 437.5  73.7, 49.3   36.6, 22.5   -        -        +17.7    +12.9    3,272
R35    127,159  2,423   379.5 - 436.1  56.6, 48.8   21.8, 21.1   -        -        +37.0    +12.7    3,409
R36    125,781  2,423   384.8 - 443.0  58.1, 49.4   20.2, 19.8   9.55     125.62   +28.6    +12.6    3,666
R37    124,413  2,423   387.0 - 433.5  46.5, 46.3   18.7, 18.4   9.55     126.32   +25.9    +12.9    3,210
R38    124,413  2,423   387.0 - 433.5  46.5, 46.3   18.7, 18.4   9.55     126.32   +25.9    +12.9    3,210
=====  =======  ======  =============  ===========  ===========  =======  =======  =======  =======  ========

R27's clock buffers are the tree step's count. The power of R29 and R31
to R34 was not measured: their power runs were stopped when the machine ran
out of memory beside the sign-off runs. R35 repeated R30 in every
figure read (cells, skew, port registers), and its power was not measured.
R38 repeated R37 in every figure read. R38's power is its sign-off run's,
which stands for R37's too; its setup and hold at sign-off are in section
8.

3. Skew at the flops
====================

R19's 70.4 ps came from one top net, routed as a staircase of M6 and M7
that clocked the west half 25 ps after the east (``runs/clock_r19.rst``,
section 2). Five changes were tried against it:

1. Tree buffers at most 80 um apart (R20), so that no long top net is
   left to the router: 69.0 ps, with 3,930 clock buffers, and setup lost
   (the run also dropped all repair after global routing).
2. The tree priced by the extraction rules (R22, R31), so that its balance
   holds on the routed wires: 50.7 and 53.2 ps, but 3,523 clock buffers
   in R22, and in R31 1,337 hold buffers on output-port paths and setup at
   +1.3 ps.
3. Three buffer sizes (R24), so that the top levels drive their long nets
   with ``BUFx16f`` and ``BUFx24``: 47.9 ps, with 2,423 clock buffers. The
   west-east step is gone; what remains is the centre of the strip, whose
   bins at x = 183 to 367 um reach 430 to 436 ps against 388 to 405 ps at
   the ends.
4. The routed tree trimmed leaf by leaf on extracted wires (R25, R26):
   126 ps where late leaves were raised a level, since raising broke the
   balance of gated branches, and 63.6 ps with early leaves delayed only.
5. Hold left to the repair on extracted wires (R37), which takes the hold
   buffers of the repair after the tree out of the placement around the
   tree: 46.5 ps at SS and 46.3 ps at FF.

R30 and R36 build R24's tree too, and read 56.6 and 58.1 ps. They differ
from R24 and R37 only after the tree, in SRAM taps and repairs on wires
estimated by the extraction rules, which size and place other cells around
the same tree; how that widens the routed tree by about 10 ps was not
traced. The target of 40 ps is missed: the best figure is R37's and
R38's 46.5 ps, against 70.4 ps in R19.

Every run kept the tree builder's own tree from the pin, with the skew
bound of 25 ps; only its buffers, its wire estimates and the steps around
it changed. Neither the trunk of ``flow/clock_trunk.tcl`` (trial T5, whose
435 ps spread was not read at its cause in this round) nor a structure of
the project's own above the tree builder was built, so the clock structure
designed for the strip is still to be done.

4. Port registers
=================

The derivation of the port registers' arrivals is in the specification,
section 9.1: input-port registers ahead of the flops' mean, at most 15 ps
at SS, and output-port registers at the mean or after it. Three ways to
place them there were tried, and none came nearer than the tree as built:

1. Latencies asked for at the port registers, built by the tree builder as
   skew (R21, R27, R29): the tree grew to 2,840 buffers and 452 ps of mean
   insertion at SS, and the input-port registers still came out 6 ps after
   the mean at FF; setup fell to +11.9 ps.
2. Port-register taps chosen on estimated arrivals after the tree (R32 to
   R34, ``flow/cts_post.tcl`` of commit 23f6287): the estimates put some
   input-port registers up to 69 ps late where the routed tree had them
   16 ps late, so the three to five groups moved a level earlier came out
   too early. The port registers lay 26.3 to 36.6 ps off their mean at SS,
   past sign-off's 30 ps window in R34, and skew rose to 72 ps.
3. The tree priced by the extraction rules (R31): 15.8 and 15.6 ps, with
   the costs given in section 3.

R38 keeps the port registers within 18.7 ps at SS and 18.4 ps at FF of
their mean (R19: 28.9 and 27.0 ps), inside sign-off's window but not the
aim of 15 ps. The farthest are lane 0's registers that ``cp_ready[0]``
loads (742, up to 419.5 ps at SS), at the west end of the strip; the
header input registers lie within 11.6 and 13.6 ps. The port registers lie
where the tree puts them, not at the derived targets: the header input
registers are clocked 395.3 to 412.4 ps at SS against a flop mean of
403.0 ps, on average 2 ps after it rather than 8 ps ahead.

5. Hold buffers
===============

Four changes cut the hold buffers from 13,200 to 4,215:

- No hold repair after global routing (every run from R22; specification
  section 9.3). In R19 that repair put in 7,165 hold buffers against a
  clock estimate 106 ps wide, and the sample output-port paths had their
  buffers from it (``runs/clock_r19.rst``, section 4). Without it, the
  output-port paths of R24, R30 and R37 take none.
- Scan leaves taken latest first (R20 on): 3,057 hold buffers on shift
  links became 1,028 to 1,376.
- No hold repair after the tree either (R36, R37): hold is repaired once,
  on extracted wires after detailed routing. After the tree, on wires
  estimated from placement, the input-port registers read far later than
  the routed tree clocks them, and the repair there gave the input-port
  paths of R24 2,697 buffers, the sample paths 30 to 46 ps of routed hold
  slack where 8 ps would do. With hold left to the routed repair, R37's
  input-port paths take 1,613.
- SRAM clock taps on wires estimated by the extraction rules (R30, R36)
  cut the SRAM-path buffers to 473 and 370, but widen the routed tree
  (section 3), so the release keeps the platform's wire values there, with
  552 SRAM-path buffers in R37.

Every class is at or below R19's in R37 and R38. The routed repair of R37
inserted 4,240 hold buffers in one round and routed them with no
violation.

6. Global-route overflow
========================

No run meets the margin of no overflow before detailed routing, and R19
did not either (934 tracks). The runs with scan leaves taken latest first
have 2,856 to 5,807, R37 3,210. Taking the leaves by arrival rather than by
place lengthens the chains: 278 mm of scan wire in R23 against 206 mm in
R19, in the rows that the lanes' rotators already crowd. The detailed router
cleared the overflow in every run, with no violation.

7. Clock network power
======================

The power check's instance powers (``power/instances.tsv``) split the
clock network's power by cell, at TT on the peak workload:

=====  ===========================  ==========================  ===========  ===========
Run    Tree buffers                 Tree buffer power           Clock gates  Clock
                                                                (319)        network
=====  ===========================  ==========================  ===========  ===========
R19    2,726 ``BUFx12f``            9.263 mW                    0.156 mW     9.42 mW
R24    2,128 ``BUFx12f``, 206       6.168, 1.546 and 1.681 mW,  0.157 mW     9.55 mW
       ``BUFx16f``, 100 ``BUFx24``  9.395 mW in all
R38    2,128 ``BUFx12f``, 206       6.163, 1.543 and 1.685 mW,  0.157 mW     9.55 mW
       ``BUFx16f``, 100 ``BUFx24``  9.391 mW in all
=====  ===========================  ==========================  ===========  ===========

The tree counts include the 11 SRAM clock buffers. The three-size tree has
598 fewer ``BUFx12f`` than R19's, about 2.0 mW less at 3.4 uW each, but its
306 larger buffers take 3.2 mW: 7.5 uW for each ``BUFx16f`` and 16.8 uW
for each ``BUFx24``. Fewer buffers do not make the tree cheaper when the
top levels draw two to five times the power of a ``BUFx12f``, and the clock network stays about
1% over R19's. The hold buffers, which the census does not count as clock
cells, fall from 2.22 mW in R19 to 0.55 mW in R24.

Three attempts at the clock power were prepared on R37's flow: two sizes
(``BUFx12f`` and ``BUFx16f``), R19's single size with R37's repairs, and the
three sizes with sink clustering (30 sinks within 60 um). They were started
beside the release runs and stopped when memory ran short, so none has a
figure; the clock power target stays open.

8. R38 against the targets
==========================

The targets of release 1.2 against R19 and the candidate layout R38 are
given in the following table. R38's clock and hold figures are those of
``make clock-report`` and ``make check-layout`` on its build, and its power
and margins those of its sign-off run (``runs/signoff_r38.txt``).

=====================================  ==============  ===============  ===============  ======
Figure                                 R19             Target           R38              Met
=====================================  ==============  ===============  ===============  ======
hold buffers, all                      13,200          6,600 or fewer   4,215            yes
hold buffers, output-port paths        4,815           100 or fewer     0                yes
hold buffers, SRAM inputs              1,137           1,137 or fewer   386              yes
hold buffers, SRAM outputs             169             169 or fewer     166              yes
hold buffers, input-port paths         2,511           2,511 or fewer   1,613            yes
hold buffers, scan links               3,057           3,057 or fewer   1,155            yes
hold buffers, flop data                1,275           1,275 or fewer   874              yes
hold buffers, other                    236             236 or fewer     21               yes
skew at flops, SS                      70.4 ps         40 ps or less    46.5 ps          no
port registers off their mean, SS      28.9 ps         15 ps or less    18.7 ps          no
port registers off their mean, FF      27.0 ps         15 ps or less    18.4 ps          no
clock buffers                          2,715           fewer            2,423            yes
clock network power, TT                9.42 mW         below R19's      9.55 mW          no
power at TT, peak workload             127.45 mW       below R19's      126.32 mW        yes
setup at SS (sign-off)                 +40.8 ps        +24.7 ps, more   +20.1 ps         no
hold at FF (sign-off)                  +10.1 ps        +6 ps or more    +12.7 ps         yes
IR drop, two rows as planned           1.80%           2.16% or less    1.89%            yes
global-route overflow                  934             none             3,210            no
router violations                      0               none             0                yes
=====================================  ==============  ===============  ===============  ======

R38 meets every hold-buffer target and the clock-buffer target, brings the
skew from 70.4 to 46.5 ps and the port registers from 28.9 to 18.7 ps, and
draws 126.32 mW against 127.45 mW, though its clock network draws
9.55 mW against 9.42 mW. But it loses the block's setup margin: its
worst path at SS runs from ``cp_ready[0]`` to the enable of lane 0's port
clock gate, +20.1 ps against the margin of 24.7 ps (R19: +40.8 ps for the
block's worst path). The check is against the gate's own clock. In R19 the
earliest port gate was clocked 168.5 ps before the port registers' mean at
SS; in R38 lane 0's gate is clocked 201.3 ps before it, 18.5 ps earlier
than R19's earliest gate while the port mean lies 14.3 ps later
(``make check-layout``, "clock gates on port paths"). R37's flow report
read +25.9 ps with the flow's constraints; sign-off reads the functional
mode's, and the flow's figure did not show the loss.

A candidate that loses a margin is not released, so release 1.1 (R19)
stays the release of record.

Two attempts to clock the port gates later followed, each copying every
port gate before the tree so that each copy drives a group of its
registers by place (option ``PORT_GATE_GROUP`` of ``flow/cts_pre.tcl`` in
commit eb000ed, removed again in ba92b1e). With copies of 48 registers (R39, 14 copies a
gate), the gates came out 272.7 to 412.5 ps at SS and the earliest 149.8 ps
before the port mean, but the flow's setup fell to -11.8 ps, skew rose to
64.4 ps and the port registers lay 35.5 ps off their mean, past sign-off's
window. With copies of 160 (R40, 4 a gate), the earliest gate lay 181.3 ps
before the port mean, the flow's setup was +16.0 ps and skew 58.8 ps. Both
are worse than R38, and neither was taken further. The attempts of section
7 on the clock power were not run in this round.

At the other offsets of the bump array (``make ir-offsets``), R38 stays
within the 2.4% limit in all five cases, the worst at 2.38% on VDD with the
array shifted in x and its rows at y = 59 and 109 um. The same case on R19,
the release of record, reads 2.60% on VDD, over the limit
(``doc/ir_report.rst``, section 4.1); the grid was not improved for it in
this round.

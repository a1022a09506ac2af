=================
Barinas-MRE runs
=================

Each run that decided something is listed in the following table, with the
furthest stage it reached and its figures at that stage. Setup and hold are
at SS and FF with the flow's constraints (909 ps, 27 ps and 8 ps of
uncertainty, 5% derates, 10% on the SRAMs). Before the clock tree, clocks are
ideal. Overflow is the global placer's final overflow unless a global route
is named. A dash marks a figure that the stage does not give.

=====  ========  ===================  =========  =========  ========  ==========  =====  ============================
Run    Commit    Stage                WNS (ps)   TNS (ns)   Hold      Overflow    DRC    Area
=====  ========  ===================  =========  =========  ========  ==========  =====  ============================
R1     f62e74e   synthesis            0.0        0.0        -         -           -      18,786 um2 cells with scan
R2     working   detailed placement   -176       -14.2      -         212 tracks  -      trial floorplans, see record
R3     f62e74e   detailed placement   -36.2      -0.134     -7.0 ps   0.0996      -      47.8% of a 74,542 um2 core
R4     3cf0134   detailed placement   -132.0     -2.228     -6.9 ps   -           -      reverted, see record
R5     907935c   detailed placement   -28.3      -0.206     -6.9 ps   0.0996      -      47.6% of a 74,579 um2 core
R6     working   GDS                  -30.0      -0.041     +3.2 ps   -           0      RVT tree, stock gates
R7     working   GDS                  +34.5      0.0        +2.3 ps   -           0      LVT tree, gate copies
R8     b7cc921   GDS                  +34.5      0.0        +2.3 ps   -           0      same as R7
R9     13777d0   GDS                  +34.5      0.0        +2.3 ps   474 tracks  0      50.1% of a 74,601 um2 core
T1     working   GDS                  -          -          -         -           -      chains cut short, see record
T2     working   GDS                  +12.6      0.0        +4.2 ps   2431        0      chains by leaf, SRAM taps
T3     working   GDS                  +29.5      0.0        +10.9 ps  1454        0      49.8%, routed hold 8 ps
T4     working   GDS                  +12.6      0.0        +10.8 ps  2430        0      inputs ahead, reverted
T5     working   clock tree           -          -          -         -           -      trunk, 435 ps apart, stopped
R10    5a07c8e   GDS                  +23.1      0.0        +12.5 ps  820         0      50.6%, four-place lane front
R11    05452c1   GDS                  +37.1      0.0        +10.8 ps  1181        0      50.1%, setup margins
R12    6983ac2   GDS                  +37.1      0.0        +10.8 ps  1181        0      R11 with the new grid
R13    1917b3b   GDS                  +37.2      0.0        +9.5 ps   404         0      52.3%, row-order lanes, trial
R14    5e28206   GDS                  +29.9      0.0        +12.0 ps  190         0      row order in main, port nets
R15    f8c914b   GDS                  -8.2       -0.008     +11.8 ps  2787        0      free packets in row order
R16    316ba59   GDS                  +14.7      0.0        +12.1 ps  356         0      keys in registers
R17    working   GDS                  +11.3      0.0        +12.3 ps  625         0      entry queue decoded, trial
R18    working   GDS                  +35.4      0.0        +12.1 ps  732         0      port nets alone, target 35 ps
R19    6451cea   GDS                  +35.4      0.0        +12.1 ps  725         0      release 1.1, 52.8% routed
R20    working   GDS                  -104       -          -         -           -      no repair at global route
R21    working   GDS                  -339       -          -         -           -      port latencies as skew
R22    working   GDS                  +25.6      0.0        -         3904        -      tree by extraction rules
R23    working   GDS                  +35.9      0.0        -         2856        -      scan leaves latest first
R24    4bee32e   GDS                  +29.7      0.0        +12.7 ps  3797        0      three tree buffer sizes
R25    working   GDS                  -          -          -         -           -      routed trim, skew 126 ps
R26    working   GDS                  -          -          -         -           -      routed trim, skew 63.6 ps
R27    working   GDS                  +12.1      -          -         -           -      latencies and trim
R28    working   GDS                  +28.3      -          -         4154        -      full global reroute
R29    4bee32e   GDS                  +11.9      0.0        +14.2 ps  5807        0      latencies as skew
R30    4bee32e   GDS                  +37.0      0.0        +12.7 ps  3409        0      taps by extraction rules
R31    4bee32e   GDS                  +1.3       0.0        +14.5 ps  3065        0      tree by extraction rules
R32    23f6287   GDS                  +23.2      0.0        +12.7 ps  3144        0      port taps, estimates
R33    23f6287   GDS                  +23.4      0.0        +12.7 ps  3150        0      port taps, estimates
R34    23f6287   GDS                  +17.7      0.0        +12.9 ps  3272        0      port taps, estimates
R35    aa201c9   GDS                  +37.0      0.0        +12.7 ps  3409        0      R30 again, clean checkout
R36    working   GDS                  +28.6      0.0        +12.6 ps  3666        0      hold after routing only
R37    working   GDS                  +25.9      0.0        +12.9 ps  3210        0      R24, hold after routing only
R38    ec27624   GDS                  +25.9      0.0        +12.9 ps  3210        0      1.2 candidate, 52.3% routed
R39    eb000ed   GDS                  -11.8      -          +12.3 ps  3640        0      port gates in 48s, trial
R40    eb000ed   GDS                  +16.0      -          +13.7 ps  4605        0      port gates in 160s, trial
R41    working   GDS                  +34.8      0.0        +8.6 ps   3537        0      gates in SLVT before tree
R42    working   GDS                  +35.2      0.0        +13.6 ps  4694        0      two tree buffer sizes
R43    working   GDS                  +37.4      0.0        +13.7 ps  3462        0      one tree buffer size
R44    working   GDS                  +37.0      0.0        +13.1 ps  3507        0      slew aim 50 ps
R45    working   GDS                  +27.5      0.0        +12.3 ps  3332        0      gates in SLVT after tree
R46    working   GDS                  +31.8      0.0        +12.6 ps  3004        0      gates with delay, pre-repair
R47    working   GDS                  +31.8      0.0        +12.6 ps  3004        0      R46, more area for setup
R48    working   GDS                  +38.2      0.0        +12.9 ps  2978        0      gates after the repair
R49    working   GDS                  +37.1      0.0        +12.9 ps  3269        0      gate sizes by SS
R50    working   GDS                  +37.1      0.0        +12.9 ps  3269        0      gate sizes by SS and FF
R51    working   GDS                  +36.3      0.0        +12.8 ps  3420        0      buffer below the gate too
R52    70c1383   GDS                  +37.9      0.0        +12.8 ps  3478        0      1.2 candidate, 52.3% routed
T6     working   clock tree           -          -          -         -           -      trunk on R53's placement
T7     working   GDS                  +36.8      0.0        +11.4 ps  3478        0      balance, mixed extraction
R53    b732fe4   GDS                  +35.5      0.0        +12.8 ps  3478        0      1.2 candidate, routed balance
T8     working   GDS                  +35.5      0.0        +12.8 ps  3478        0      R53, HB cells freed
T9     working   GDS                  +6.1       0.0        +8.5 ps   3478        0      whole tree in RVT first
T10    working   GDS                  +32.8      0.0        +12.9 ps  3478        0      balance with power recovery
R54    8f69d72   GDS                  +32.8      0.0        +12.9 ps  3478        0      release 1.2, 52.2% routed
=====  ========  ===================  =========  =========  ========  ==========  =====  ============================

Trials T1 to T5 ran the flow's working tree on R9's netlist, and R10 to R12
the RTL with the lane front of four places (d5de0ad). R12 was made from a
clean checkout by the closing sign-off run, and R19 by the release run of
release 1.1. R13 ran the RTL of the row-order
trial (branch ``row-order``) from a clean checkout of commit 1917b3b. Its RTL
came into main at commit 7228654, and R14 to R16 ran it and its fixes in
the main build. R17 and R18 ran the RTL and flow changes of commits f06c709
and 88aff5f on trial branches before those commits. In R15 the overflow is
that of global routing and the TNS is the flow's final figure. R20 to R38
rebuild the release 1.1 netlist with changes to the clock tree, the scan
order and the repairs; R20 to R28 ran working trees of commit 83ae80d and
R36 and R37 working trees of commit 2f71c27, and R39 and R40 the option
of commit eb000ed, with the options that
``layout_r20_r40.rst`` gives. From R20 on, overflow is counted after the
first global route's last pass, before the repair that follows it (R19:
934 on that count). R38 was made from a clean checkout by ``make signoff
RECORD=1``; it passes sign-off but misses the block's setup margin, so
release 1.1 stays the release of record. R41 to R51 ran working trees of
commit c00ecb4 on a copy of R38's build, from the clock tree on, with the
changes that ``layout_r41_r52.rst`` gives. R52 ran the flow of commit
a51ce3e as a trial and was made again by the release runs of commit
70c1383, which names one net apart from its cell and came out the same.
T6 to T10 ran in the main build, T7 a working tree of commit b7f17e5 and
the others working trees of b732fe4: T6 the trunk of
``flow/clock_trunk.tcl`` on R53's placement up to the tree, T7 the routed
clock balance on a mixed extraction, T8 R53 with the delay cells freed for
the routed hold repair, T9 the whole tree in RVT before the balance and
T10 the balance with its power recovery. R53 and R54 were made by the
release runs of commits b732fe4 and 8f69d72 in clean checkouts.

R2 ran on netlists of the RTL before the commits that shortened its long
paths, so its figures are those of the working tree at the time and are not
repeatable from a commit. Its record keeps the floorplan decisions that
still stand.

The records are:

* ``synth_count.rst`` (R1): cell counts for two, three and four lanes and
  the choice of three.
* ``placement_trials.rst`` (R2): the floorplan decisions and the long paths
  that went back to the RTL.
* ``placement_r3.rst`` (R3): placement of the three-lane design on the
  committed floorplan.
* ``placement_r4.rst`` (R4): copies of the descriptor row select, which
  moved the placement and were reverted.
* ``placement_r5.rst`` (R5): the scheduler, edit fetch and lane paths
  shortened, and the select copies brought back.
* ``routing_r6_r9.rst`` (R6 to R9): clock tree, routing and GDS, and the
  sign-off run of R9.
* ``closure_t1_r12.rst`` (T1 to R12): hold buffers by path, scan order by
  leaf, SRAM clock taps, the trunk trial, and R12, the layout of the closing
  run.
* ``timing_audit.rst``: the timing audit of func at SS, step by step.
* ``rate_lane_moving.rst``: the attempts on the rate of queues that move
  between lanes, and the bound that holds it open.
* ``synth_area_1_1.rst``: synthesized cells, flops and area by unit for the
  RTL of releases 1.0 and 1.1, and where the added area goes.
* ``layout_r14_r19.rst`` (R14 to R19): the row-order lanes in the frozen
  outline, the port buffers kept through repair, the sort paths and the
  routed repair's target, and the cells against R12.
* ``ir_grid.rst``: the drop by layer at the strip's ends, and the grid
  change of commit 6983ac2, judged on R9's DEF with the grid rebuilt.
* ``clock_r19.rst``: the clock tree and hold buffers of R19 read at their
  causes, against R12.
* ``layout_r20_r40.rst`` (R20 to R40): the clock tree, scan order and hold
  repair tried for release 1.2, with cells, buffers by class, insertion,
  skew, port registers and power for R19 and each run.
* ``layout_r41_r52.rst`` (R41 to R52): the port clock gates changed for the
  setup margin, the clock power attempts, and the candidate R52, with the
  same figures and the clock power estimate of ``make clock-power``.
* ``layout_r53.rst`` (T6 to T10, R53, R54): the routed tree read against
  the tree step's estimate, the routed clock balance and its power
  recovery, the trunk read at its cause, the candidate R53 and the release
  1.2 layout R54, with their release runs.

From R6 on, setup and hold are the flow's final report on extracted wires
with propagated clocks, DRC is the detailed router's count, and overflow is
that of global routing.

The sign-off runs of the routed layout are excerpted in these files:

* ``signoff_r7.txt``: the first full run, on layout R7, which is the same
  DEF as R9.
* ``signoff_record.txt``: the run of the main checks with ``--record`` at
  commit 21f6d9a, which wrote ``signoff.csv``, the recorded figures.
* ``signoff_one_row.txt``: the IR case with the single bump row at
  y = 25 um (DR-9), on R9.
* ``signoff_r12.txt``: the closing run of layout R12 from a clean checkout
  of commit 6983ac2, ``make signoff RECORD=1``, which wrote ``signoff.csv``.
* ``signoff_r13.txt``: the run of trial R13 from a clean checkout of
  commit 1917b3b.
* ``release_1.0.txt``: the release runs of commit 1983a43 on layout R12,
  ``make signoff`` and ``make release`` side by side in one clean checkout,
  with the one-row IR case and the hand-off checks.
* ``release_1.1.txt``: the release runs of commit 6451cea on layout R19, in
  one clean checkout with the locked limits beside it, which wrote
  ``signoff.csv``, with the one-row IR case and the hand-off checks.
* ``signoff_r38.txt``: the sign-off run of the release 1.2 candidate R38
  from a clean checkout of commit ec27624, with the IR cases at other
  offsets of the bump array.
* ``signoff_r53.txt``: the release runs of commit b732fe4 on the candidate
  R53, which passed; R54 superseded it.
* ``release_1.2.txt``: the release runs of commit 8f69d72 on layout R54,
  in one clean checkout with the locked limits beside it, which wrote
  ``signoff.csv``, with the one-row IR case and the hand-off checks.
* ``signoff_rates.txt``: the release runs of commit 71a7b0f, which
  rebuilt R54, with the limits that hold the rate of every group size; the
  six sizes with a partial last row stay open.
* ``routed.png``: the routed layout R54 of release 1.2, drawn by
  ``flow/picture.tcl`` from its DEF and scaled to 1,600 pixels.
* ``ir_map_vdd.png`` and ``ir_map_vss.png``: the drop of each rail in
  release 1.2's sign-off run, drawn by ``scripts/ir_map.py``
  (``doc/ir_report.rst``, section 4.2).

Make targets
============

The runs are made with the targets of the Makefile, given in the following
table.

==============================  ====================================================================
Target                          Result
==============================  ====================================================================
``make test``                   the bench's runs on the RTL in the simulator
``make synth``                  synthesized netlist and cell report in ``build/synth/``
``make place``                  floorplan, grid, scan and global placement in ``build/flow/``
``make check-place``            frozen core, aspect and scan targets held against the placed design
``make place-detail``           timing repair and detailed placement
``make cts``, ``route``,        clock tree, routing, filler cells, GDS and final report
``final``
``make check-layout``           outline, SLVT share, insertion, skew and port-register spread on the
                                routed design
``make scan-sim``,              scan shift and four-state reset simulations of netlists
``reset-sim``
``make handoff``                GDS, LEF, Liberty and SDC at SS, TT and FF, netlist, SPEF, grid script
                                and bump files in ``build/handoff/``, checked
``make handoff-bad``            damaged copies of the views, each rejected by the view check
``make signoff``                the flow, the project's checks, the sign-off command and the one-row
                                IR case
``make ir-offsets``             the power and IR checks with two bump rows at the other offsets of
                                the array (five cases), each against the 2.4% limit
``make clock-report``           clock arrivals by place and port side, tree buffers and leaves, sample
                                hold paths by class, and hold buffers by class, at SS and FF
``make release``                the sign-off command with its release bars on the same routed block
``make equiv``,                 equivalence of the synthesized and placed netlists with the RTL
``equiv-place``
``make early``                  early sign-off on the placed design
``make signoff-quick``          sign-off groups lock, design, bench, coverage and mutants
``make model``, ``model-bad``   the two protocol models and their seeded faults
``make rate-model``,            the rate models of the copy lanes against the RTL's rates, the study
``rate-study``, ``rate-sizes``  of row orders, and the named orders at 6 to 15 copies
``make ci``                     everything that CI runs (``.ci/run``)
==============================  ====================================================================

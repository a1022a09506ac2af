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
=====  ========  ===================  =========  =========  ========  ==========  =====  ============================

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
  shortened, and the select copies brought back. R5 is the placement of
  record.

==============================
R2: placement trials
==============================

The first placements ran on netlists of the working tree before the RTL's
long paths were shortened, so they are not repeatable from a commit. They
decided the floorplan that later runs use, and sent five paths back to the
RTL.

1. Floorplan changes
====================

Each change was made for a cause seen in the layout picture, the congestion
map or the worst paths, and is listed in the following table with its
effect.

==========================  ===================================  ================================
Change                      Cause                                Effect
==========================  ===================================  ================================
lane regions for the first  lane 0 was placed in the center,     WNS at global placement
global placement            250 um from its copy pins            -343 to -224 ps
regions dropped after the   the placer and legalizer kept every  global route overflow
first placement             other cell, port and repair buffers  197,639 to 856
                            too, out of a region
edit banks and group table  their south corners were the         overflow 856 to 105, worst
moved to the north edge     congestion peaks                     functional slack -189 to -286 ps
clock pin at the middle of  equal trunk legs to both ends of     none at placement
the die                     the strip
==========================  ===================================  ================================

The third change traded slack for routability, because slack could be won
back in the RTL while overflow at the macro corners could not.

2. Paths sent back to the RTL
=============================

After repair and detailed placement the last trial stood at WNS -176 ps and
TNS -14.2 ns over 262 functional endpoints, with 212 overflowed tracks in a
trial global route. About 14,600 scan enable pins also failed, because the
flow's constraints timed ``scan_en`` at the core clock. The worst
functional paths and what became of them are given in the following table.

=======  =========================================  ===================================
Slack    Path                                       Change and outcome in R3
=======  =========================================  ===================================
-168 ps  lane output read pointer to ``cp_valid``,  order check per candidate, result
         27 levels                                  selected last (12 levels), met
-151 ps  header store read pointer to the           read select decoded a cycle ahead,
         descriptor head register                   still the worst path (-36 ps)
-134 ps  scheduler staging register to edit         met
         bank 2, about 300 um
-133 ps  raw ``cp_ready`` to the order counters     emit counters moved into the lanes,
         in the center                              met
-129 ps  scheduler edit fetch to the issue          decision started from flops, met
         sequence number
=======  =========================================  ===================================

``scan_en`` keeps a hold check in the flow, and its setup is bounded at half
the shift period instead of the core clock, because the shift mode judges
it at 10 ns. R3 gives the figures after these fixes.

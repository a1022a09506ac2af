=========================================
R4: copies of the descriptor row select
=========================================

R4 placed commit 3cf0134, which gave each group of 16 descriptor rows its
own copy of the one-hot low row select, to shorten the only failing path
of R3. The read then met timing within 2 ps, but the placement moved and
other paths failed, as the following table shows.

=================  ========  ========  =================
Run                WNS (ps)  TNS (ns)  Failing endpoints
=================  ========  ========  =================
R3, f62e74e        -36.2     -0.134    8
R4, 3cf0134        -132.0    -2.228    about 130
R3 again, d63f456  -36.2     -0.134    8
=================  ========  ========  =================

The paths that failed in R4 are given below, at SS after detailed
placement.

==============  =========  =========================================================
Slack           Endpoints  Path
==============  =========  =========================================================
-132 ps         1          scheduler place flags (``used_q``) to ``written_out_q``
-121 to -65 ps  8          ``used_q`` to the next, head and staging flags
-86 ps          2          ``cp_ready`` to a lane's registered ``done`` pulse
-49 ps          79         ``cp_ready`` to a lane's own emit counters
-36 ps          1          another lane's ``done`` to ``cp_valid``
-29 ps          15         a lane's ``iss_ready`` to the scheduler's issue registers
-2 ps           1          descriptor store read, the path that the change aimed at
==============  =========  =========================================================

These paths all passed in R3 with little margin, so the placement of R3
holds them only just. The change was reverted (commit d63f456), and R3 was
run again from the reverted commit with the same thread count. It gave the
same figures to the picosecond, so the flow repeats exactly.

The scheduler's place flags and the lanes' ``cp_ready`` logic had to be
shortened in the RTL before the descriptor change could come back, which R5
did.

=========================
Barinas-MRE design review
=========================

The plan was reviewed by working concrete cases through it, and the
following table lists each fault that was shown with its failing case, its
severity, the fix now in the design and the bench run or flow run that
covers it. Section numbers refer to the specification. Rows DR come from the
review of the plan, rows R2 from the review of the revised plan, rows R3
from the review of the lane front's two spare places, and rows R4 from the
review of the lanes' row order (commits 8179346 and 36cb62e). The R3 and R4
reviews were worked from the requirements, the specification and the
proposed change alone. The R4 review ran its cases (lane shares of four and
five rows, a packet into an empty block, a reset in mid-packet, ``cp_ready``
held low while a front is sorted, a configuration packet between sorted
packets, the first cycle after reset, random traffic) on a testbench of its
own. Each passed at the ports with no copy lost, repeated or out of queue
order, and the faults below are those of latency, rate and text.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back untunneled groups of six with two issuing packets idle
       the lanes two cycles in six (2.0 copies a cycle)
     - high
     - Two more packets are prepared and issue the cycle after a place frees
       (3.2)
     - untunneled, workload and sweep runs
   * - DR-2
     - Repeated packets to a group of seven load lane 0 with three copies
       (2.33 copies a cycle)
     - high
     - None inside the specified edit layout. The bound
       ``n / ceil(n / LANES)`` is stated (5.1), and the start lane and
       bypass spread partial rows. The sizes below the requirement stay
       open in ``signoff/pending``
     - sweep run, measured rates in ``runs/`` against the bound
   * - DR-3
     - A copy to queue 5 stalled in lane 0 is overtaken by the next
       packet's copy to queue 5 in lane 1
     - high
     - Per-queue sequence numbers held at the lane outputs, as for R2-1 (6)
     - random runs (seeds 1 and 2), alternate run
   * - DR-4
     - A registered ``cp_ready`` loses or repeats a beat when ready drops
       for one cycle
     - high
     - ``cp_ready`` loads the output register in the same cycle, with a
       two-entry skid buffer behind it (3.3)
     - stall and random runs, sign-off slack of ``cp_ready`` at SS
   * - DR-5
     - A configuration packet between two data packets lets the later one
       read the old group row, and its template write meets a tunnel read
     - high
     - Configuration keeps arrival order, waits until every lane is idle
       and has the table ports to itself (7)
     - config and random runs
   * - DR-6
     - In a backlog of groups of 12 the group row read on arrival has no
       storage while the packet waits
     - medium
     - The group row is read when the packet enters preparation (3.1)
     - backlog run
   * - DR-7
     - The next header overwrites the slot of a short group's last copy
       stalled before rotation
     - medium
     - Three slots a lane, each released after its last copy has passed the
       rotator (3.3)
     - stall run
   * - DR-8
     - After a reset of the block alone, counters at the allowance overflow
       a queue and counters at zero starve it
     - high
     - Counters reset to zero, and ``cr_active`` tells the queue manager to
       return credits and drop incomplete copies (8.3)
     - reset run
   * - DR-9
     - The first bump map fed the grid from five rows
     - high
     - Sites at (25 + 50i, 25 + 50j), two rows, and the one-row case
       reported (14.2)
     - IR run with both source sets
   * - DR-10
     - An outline sized from 11,000 um2 of cells starts near 50%
       utilization
     - medium
     - The outline is sized from the scan-mapped synthesized area (11.1)
     - first synthesis record, floorplan check of placed utilization
   * - DR-11
     - A spine from above the center clocks lane 2's port registers 105 to
       160 ps late
     - medium
     - Clock pin at the middle of the north edge, and a tree balanced to a
       25 ps skew bound with clock gates copied down to their registers,
       in place of the planned fishbone trunk (9)
     - sign-off clocks check, ``make check-layout``: 24.6 ps (SS) and
       25.7 ps (FF) off the mean in R8
   * - R2-1
     - Groups A (queues 0, 1, 2 then 3, 4, 5) and B (1, 2, 0 then 4, 5, 3)
       alternating, where the issue-time wait gives about one copy a cycle
     - high
     - Issue in queue order with per-queue sequence numbers, holding a copy
       only at its lane's output (6)
     - alternate run (``alternate_copies_per_cycle``)
   * - R2-2
     - Granting the full allowance when ``cr_active`` rises overfills queues
       that still hold complete copies
     - high
     - No credit while ``cr_active`` is low, each queue's free places on the
       rise, then one credit a drained beat (8.3)
     - reset run with full queues, overflow flagged by the queue manager
       model
   * - R2-3
     - A source MAC write allowed after the last table read changes an
       earlier tunneled copy stalled before the editor
     - high
     - A configuration packet waits until every earlier copy has completed
       its last beat (7)
     - config run with a source MAC write behind a stalled tunneled copy
   * - R3-1
     - A lane front of one spare place stays below 3.0 for groups of six
       whose queues 1 to 4 each move one lane (B = 0, 3, 4, 1, 2, 5), where
       lane 2 must run two cycles behind lane 0
     - medium
     - Two spare places, a front of four copies (3.3). The staircase order
       of six then reaches 2.672, held by the three header slots of a lane,
       and 3.000 at 9 and 12
     - alternate run, lane-moving orders at 6, 9 and 12
   * - R3-2
     - The proposed open point quotes the bound of one order only. Groups
       in reverse order reach 2.000, 2.250 and 2.400 at 6, 9 and 12, and
       tunneled groups of three whose queues move reach 1.000
     - medium
     - None inside the hand-over rule of section 6. The worst-case bounds
       3r / (r + 1) and 3r / (2r + 1) are stated, and the rate of
       lane-moving queues stays open (5)
     - alternate run, against the stated bounds
   * - R3-3
     - The front's ready path starts at the center's issue registers and
       crosses the strip to lane 2, and the spare terms first carried
       ``iss_valid`` in states that ``iss_ready`` excludes
     - medium
     - The spare terms leave out ``iss_valid`` where the front is full, and
       an assertion flags an issue into a full front
     - ``front_overflow`` assertion in every bench run, sign-off setup at SS
       of the routed layout
   * - R3-4
     - The flop count, chain length and the order argument of the
       specification did not follow the change
     - low
     - Sections 3.3, 4, 5, 6 and 10 updated (37,205 flops, chains of 1,162
       or 1,163)
     - scan simulation of the routed netlist
   * - R4-1
     - A group of three to queues 13 to 15, then 0 to 5 cycles later a
       group of 12 to queues 0 to 11, shows the second packet's first beat
       13 cycles after its header, against the 12 of the requirement. The
       packets share no queue, but every lane waited for its fourth row
       while any copy was in the lanes
     - medium
     - A packet none of whose queues has a copy in the lanes or in an
       earlier packet issues in row order (3.2, commit f8c914b). The case
       takes 10 cycles
     - latency run, packets behind a packet to other queues
       (``loaded_first_copy_latency_cycles``)
   * - R4-2
     - Lane-moving groups whose lane share is over four rows fall back to
       row order, and about 15% of the six-copy orders stay below 3.0; the
       specification no longer said that such orders miss the requirement
     - medium
     - None in the RTL. The orders that stay below 3.0 are measured on
       commit f8c914b and listed in section 5 as open: 15% of the six-copy
       orders (lowest 2.573), the reverse order of 15 (2.500) and 32% of
       drawn orders of 15. The alternate run holds its order to 3.0 at 6,
       9, 12 and 15 copies
     - alternate run; the order tables of section 5
   * - R4-3
     - The key slot of 2 bits wraps, so the fifth copy of a lane's share
       has slot 0 where the rule gives 4
     - low
     - The slot stops at 3 (3.2, commit f8c914b)
     - alternate run at 15 copies (rate only); no bench check reads the
       slot
   * - R4-4
     - Section 3.2 spoke of one entry buffer and of reads for three
       packets; each lane has two buffers of four rows and also reads for
       the packet three behind the head, sometimes ahead of the last rows of
       the packet two behind
     - low
     - Section 3.2 describes both buffers and the four packets read
     - none beyond the text
   * - R4-5
     - The row-order start of an empty block was decided by each lane at
       its first take, so with one lane's first queue out of credit that
       lane sorted while the others did not
     - low
     - The free flag is held for each packet from its first grant in any
       lane (3.2, commit f8c914b)
     - latency run, packet into an empty block with one lane's first queue
       out of credit
   * - R4-6
     - The cell count of the row-order RTL was given as 99,266 and as
       99,255, the first including the 11 macros
     - low
     - Cell counts are of standard cells only (99,255; 99,590 at f8c914b)
     - none beyond the text
   * - R4-7
     - The list of clock gates in section 9 left out the header-slot gates,
       four a lane
     - low
     - Section 9 lists them
     - none beyond the text

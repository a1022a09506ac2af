=========================
Barinas-MRE specification
=========================

Barinas-MRE is the multicast replication and header edit engine of one
egress slice of a 51.2 Tb/s switch, which has 64 such slices. For each
multicast packet it takes the first 64 header bytes and a descriptor from the
ingress lookup, and sends every copy of the packet, edited, to the egress
queue manager. The payload stays in the shared buffer, so the block handles
headers only. It is one flat block, ``barinas_mre``, in ASAP7 at 1.1 GHz,
with three copy lanes and 11 SRAM macros. The requirements estimate its size
at about 50,000 cells. The planned size is that of synthesis at three lanes,
88,426 cells for the frozen RTL (run R5, commit 907935c), against 88,845 in
the first synthesis (run R1), 91,942 for the RTL of commit d5de0ad, with
its lane fronts of four places (section 11.2), and 99,255 for the row order
of commit 8179346 (section 3.2). ``runs/synth_count.rst``
breaks the count down by unit and by lane count, and
``runs/synth_area_1_1.rst`` gives the area that the row order adds.

Ports, formats, edits and the outcome of contention are specified in the
Barinas-MRE interface document and are not repeated here. A reference such as
"interface 7.1" names a section of that document.

1. Function
===========

1.1 Normal operation
--------------------

A header is accepted on the north header stream at most every second cycle.
It is written to a row of the header store, and its descriptor to the
descriptor store, in arrival order. When the packet enters the scheduler's
preparation stage, its group row is read for the first edit row, the copy
count, the start lane and the queue mask (interface 4.1). The header is then
read once, staged at the center and written into a free header slot of every
lane that has a copy of the packet.

The scheduler issues up to three copies in a cycle, one to each lane. An
edit-bank row holds one copy's entry for each lane, and each lane takes its
own rows of a packet in the order of section 3.2. A copy issues when its queue
has a credit for each of its beats.

A lane registers the copy's edit entry and, for a tunneled copy, reads the
outer template from its own tunnel bank. It rotates the header to the copy's
insertion offset, edits the fields, and computes the outer IPv4 and UDP
lengths and the IPv4 checksum. It sends one beat per cycle on its copy
stream. An untunneled copy is one beat and a tunneled copy is two
(interface 6).

1.2 Configuration
-----------------

Configuration packets arrive on the header stream, take a header-store row
like data packets and keep their place in arrival order. Each one writes one
table row or the source MAC (interface 5), once every earlier copy has left
the block (section 7).

1.3 Number of lanes
-------------------

The parameter ``LANES`` sets the size and may be 2 to 4. It is 3 in this
implementation, which gives three edit banks and three tunnel banks, so 11
macros in all. The cell counts of the first synthesis for two, three and four
lanes are recorded in ``runs/``.

2. Units
========

Each unit is one module in a file of its own under ``rtl/``. The units are
listed in the following table. A lane's parts, such as its rotator, checksum
and output stage, are modules of their own inside ``copy_lane``.

====================  ========================================================
Module                Function
====================  ========================================================
``input_stage``       registers the header stream, separates data and
                      configuration packets, drives ``hdr_ready``
``header_store``      four SRAM wrappers, write and read slots, row allocation
``descriptor_store``  256 descriptors in flip-flops, in arrival order
``group_table``       group table wrapper and its write port
``copy_scheduler``    preparation, issuing packets, lane row pointers and
                      row order, per-queue order, issue
``credit_counters``   16 per-queue beat credit counters
``edit_bank``         one edit bank wrapper for each lane, read by the scheduler
``config_writer``     configuration barrier, table writes, source MAC register
``copy_lane``         header slots, tunnel bank, rotator, field editor, outer
                      header and checksum, output stage (one for each lane)
``clock_gate``        wrapper of the ASAP7 ICG cell
``reset_sync``        two-stage reset synchronizer
``sram_256x128``      wrapper of ``fakeram_256x128``
``sram_256x64``       wrapper of ``fakeram_256x64``
``sram_64x256``       wrapper of ``fakeram7_64x256``
====================  ========================================================

3. Pipeline
===========

3.1 Cycles
----------

The following table gives the cycles of a data packet through an empty block.
Cycle 0 is the cycle of the header transfer.

=======  ====================================================================
Cycle    Step
=======  ====================================================================
1        header written to its header-store row, descriptor written
2        packet enters preparation, group table read, header store read
3        header staged at the center, group row registered
4        header written into a free slot of each lane with a copy, edit bank
         read of the first row
5        edit entries registered, credit and order decision, issue
6        entry registered in the lane, tunnel bank read
7 to 9   template registered, rotation, field edit, outer lengths and
         checksum
10       output register loaded, first beat valid
=======  ====================================================================

The first beat is valid in cycle 10 or 11. The bound of interface 8 is 12
cycles, and the remaining cycles are kept for the long wires of the strip.
The tunnel read in cycle 6 depends on the edit read in cycle 4, so this part
of the pipeline cannot be shortened by pipelining.

3.2 Scheduler
-------------

The scheduler holds two issuing packets, the head and the next, and prepares
up to two more. Preparation reads the group row, reads and stages the header,
and fetches the first edit rows, so a prepared packet issues in the cycle
after an issuing place frees. A copy of the next packet may issue to queue
``q`` only if ``q`` is not in the head packet's queue mask. The credit and
order decision is a loop of one cycle and is kept local to the center.

Each lane issues a packet's copies in an order of its own, so that a copy
whose queue's previous copy leaves late does not hold up the copies behind
it. The key of a copy is the slot of its queue's last copy, that is, the
number of copies of that copy's packet issued before it in its lane, and
then 0 if that copy went to the same lane and 1 if it did not. A lane issues
a packet's copies by key, ties in row order, and a queue that has had no copy
since reset has key 0. The scheduler holds the lane and slot of each queue's
last copy. It also counts each lane's next copy of the head packet as issued,
because the next packet's order is settled in the cycle in which the head
packet issues its last copies, and those are then the lanes' next copies.

Each lane has two entry buffers of four rows. The head packet's buffer
also serves the packet two behind the head, and the next packet's buffer
the packet three behind. A lane's edit reads serve the head packet first,
then the next packet, then the packets two and three behind, so a read for
the packet three behind may come before the last rows of the packet two
behind. A packet's rows in a lane are all read into its buffer before the
first of them issues, except in two cases in which rows issue in row order,
each as soon as it is read: a lane's share of more than four rows, and a
free packet.

A packet is free when none of its queues has a copy between issue and the
hand-off of its last beat, and none is in the queue mask of an earlier
packet still held by the scheduler. A free packet waits for no earlier
copy, so its order does not matter, and row order keeps its first copy on
the cycles of section 3.1 in an empty block whatever the size of its group.
Behind an earlier packet to other queues, the first copy follows once one
of its lanes has issued that packet's copies. The scheduler keeps a
free flag for each place. The flag follows the place's queue mask until the
packet's first copy is granted in any lane and is then held, so that every
lane of a packet issues it the same way. Where consecutive packets share
queues, the earlier packet's copies are in the lanes when the next packet's
order is settled, so that packet is sorted.

The copies in the lanes are counted for each queue (``in_lanes_q``, 6 bits).
A count rises by the copies granted to the queue, one cycle after the grant,
and falls by the lanes' registered ``done`` pulses, which carry one bit for
each copy on its last beat (the second beat of a tunneled copy). A queue is
busy while its count is not zero, while a copy to it was granted in the
previous cycle, and in the cycle of a grant. The slot of a key stops at 3,
so the fifth and later copies of a lane's share of more than four rows have
slot 3. Each entry keeps its row's queue decoded beside the row, so that
the key look-up of the sort is an AND and an OR tree. The simulation checks
that no count falls below zero or reaches 64,
and that every count is zero while all lanes are idle and no issue register
is valid.

3.3 Center and lane
-------------------

Each lane is joined to the center by the signals in the following table.
Directions are seen from the lane. Every output of the center and of the
lane on this interface is a register.

=====================  ===  ======  =============================================
Signal                 Dir  Width   Function
=====================  ===  ======  =============================================
``slot_wr_en``         in   1       header write into a slot
``slot_wr_index``      in   2       slot written
``slot_wr_data``       in   512     staged header
``slot_release``       out  4       one-cycle pulse when a slot's last copy no
                                    longer reads it
``iss_ready``          out  1       an issue may be presented in the next cycle
``iss_valid``          in   1       issue of one copy
``iss_slot``           in   2       header slot of the copy
``iss_last``           in   1       last copy of its packet in this lane
``iss_entry``          in   128     edit entry (interface 4.2)
``iss_pointer``        in   40      pointer of the packet's descriptor
``iss_length``         in   14      length of the packet's descriptor
``iss_seq``            in   6       sequence number of the copy in its queue
``done``               out  16      one-hot pulse after the lane hands off
                                    the last beat of a copy to a queue
``peer_done``          in   16 x 3  every lane's ``done``, its own ignored
``tpl_wr_en``          in   1       tunnel bank write
``tpl_wr_addr``        in   6       template row
``tpl_wr_data``        in   256     template
``src_mac``            in   48      source MAC register
``idle``               out  1       the lane holds no copy and no beat
=====================  ===  ======  =============================================

The lane must take every issue that ``iss_ready`` allowed. The center presents
no issue to a lane in the cycle after a tunneled copy to that lane, so a lane
takes at most one beat a cycle into its pipeline.

An issued copy enters the lane's front, whose four places are listed in the
following table. Copies leave the front in issue order, and an arriving copy
takes the first free place. ``iss_ready`` is high when the front will hold at
most three copies at the capture of the next issue, even if the issue stage
does not move in that cycle.

===============  ==========================================================
Place            Contents
===============  ==========================================================
issue stage      the copy being decoded, for two cycles if it is tunneled
waiting          the next copy, while the issue stage cannot take it
spare 0          the copy after it, while waiting is held
spare 1          the copy after that, while spare 0 is held
===============  ==========================================================

The two spare places let a lane run up to two cycles behind the other lanes
after hand-overs between lanes (section 6). A lane whose front is full lowers
``iss_ready``, and the issue rule of section 3.2 then also holds back a next
packet that shares the head packet's queues in the other lanes.

A lane has four header slots, for the two issuing packets and up to two
packets whose last copies are still in the lane. Reading all of a packet's
rows before its first issue (section 3.2) adds a cycle to the loop from a
slot's release to the next header's write into it, and with three slots groups
of six would reach only 2.5 copies a cycle, also when every queue keeps its
lane. A copy in the waiting place or a spare place has not read its header
yet, so its packet still holds its slot until the copy that carries
``iss_last`` has passed the rotator. The center writes only a free slot, and
names it in an issue from the cycle after the write.

The lane's output register is loaded or held by ``cp_ready`` in the same
cycle. A registered copy of ``cp_ready`` stalls the rest of the lane behind a
two-entry skid buffer. A registered ready alone would lose or repeat a beat
when ready drops for one cycle.

4. Memories
===========

Every SRAM is reached through a wrapper with the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``. Read data is valid in the cycle
after the read. The macros have no write mask, and no macro sees a read and a
write in one cycle. The memories are listed in the following table.

=============  ===================  ==========  ============  =====================================
Memory         Macro                Count       Size (um)     Contents
=============  ===================  ==========  ============  =====================================
header store   ``fakeram_256x128``  4           16.72 x 84.0  256 headers, one row across the four
group table    ``fakeram_256x64``   1           16.72 x 42.0  256 group rows
edit bank      ``fakeram_256x128``  one a lane  16.72 x 84.0  the lane's copy entries
tunnel bank    ``fakeram7_64x256``  one a lane  33.25 x 46.8  64 outer templates, alike in all lanes
=============  ===================  ==========  ============  =====================================

The 11 macros cover 15,202 um2. The header store is single-port and
alternates a write slot and a read slot, which limits acceptance to one
header every two cycles. A row is freed when its header has been read, so the
256 rows hold waiting headers only.

The 256 waiting descriptors are held in flip-flops, with one clock gate for
each entry. Their 16,384 flops are the largest group of cells in the block,
41% of the 40,065 flops of the synthesized design (synthesis of commit
f06c709). The synthesized sizes of the RTL since the freeze are given in the
following table.

=================  ======  =======  ==============================================
RTL commit         Flops   Cells    Change
=================  ======  =======  ==============================================
907935c (run R5)   36,209  88,426   frozen RTL
d5de0ad            37,205  91,942   two spare places in each lane's front
8179346            39,512  99,255   row order of section 3.2, four header slots
f8c914b            39,617  99,590   free packets in row order, key slot held at 3
316ba59            39,681  100,000  row-order keys in a register for each lane
f06c709            40,065  99,677   queue of each entry kept decoded for the sort
=================  ======  =======  ==============================================

The spare places add 332 flops, two clock gates and two 165-bit 2:1
multiplexers to a lane. The row order adds a fourth header slot of 512 flops
to each lane, a fourth row of 102 bits to each of the two entry buffers of
each lane, and 159 flops for the ranks of the rows, the last copy of each
queue and their control. The free flags, the counts of copies in the lanes
and the held key slots add 105 flops more, the keys held for each lane 64,
and the decoded queue of each entry 384.

The kit's SRAM views are typical only. Every figure here that rests on their
timing is an estimate.

5. Throughput
=============

The rates and the latency bound are those of interface 8. The testbench
measures them with every lane ready and ample credits, over a steady window,
and prints them as the FIGURE lines of the following table.

==================================  =============  ======================================
FIGURE line                         Bench run      Traffic
==================================  =============  ======================================
``untunneled_copies_per_cycle``     untunneled     groups of six, untunneled
``tunneled_copies_per_cycle``       workload       peak workload, also used for power
``first_copy_latency_cycles``       latency        single packets into an empty block
``alternate_copies_per_cycle_N``    alternate      two groups of N = 6, 9, 12 or 15
                                                   untunneled copies over the same
                                                   queues, copy ``k`` of the second
                                                   group to the queue of copy
                                                   ``(k + 1) mod N`` of the first, so
                                                   that every queue moves one lane
                                                   between packets; the run fails
                                                   below 3.0
``bound_alternate_N``               alternate      ``3r / (r + 1)`` for ``N = 3r``,
                                                   the row-order bound, printed for
                                                   comparison
``alternate_copies_per_cycle``      alternate      the lowest of the four rates, held
                                                   to 3.0 by the sign-off goal
``rate_untunneled_N``               sweep          repeated packets to one untunneled
                                                   group of N copies
``rate_tunneled_N``                 sweep          repeated packets to one tunneled
                                                   group of N copies
==================================  =============  ======================================

A row issues three copies in a cycle. A group of six untunneled copies takes
two issue cycles, which matches the header store's rate of one header every
two cycles, so three copies a cycle are sustained for groups of six or more
that fill every lane. A tunneled copy takes two beats of its lane, so a group
of three tunneled copies sustains 1.5 copies a cycle. The preparation stage of
section 3.2 is what keeps the lanes busy between packets.

5.1 Partial rows
----------------

Each lane's edit bank holds only that lane's copies, so a group of ``n``
copies whose last row is partial puts ``ceil(n / LANES)`` copies into one lane
for each packet. A lane sends one beat a cycle, and the header store gives one
header every two cycles, so repeated packets to one group of ``b``-beat copies
are bounded at

.. code-block:: text

   R(n) = n / max(2, b * ceil(n / LANES))

copies a cycle. For untunneled copies this is ``n / ceil(n / LANES)``. No
schedule removes the bound while each lane's bank holds its own copies.
Storing every entry in every lane would cut the table from 768 entries to 256.
The start lane lets the configuration place the partial rows of different
groups in different lanes, and the bypass of section 3.2 fills them when the
next packet's queues differ. The sizes whose bound is below 3.0 or 1.5 copies
a cycle therefore miss the requirement of interface 8. Sign-off holds the rate
of each size from 6 to 12 untunneled and 3 to 6 tunneled copies to the
requirement, and each miss stands in ``signoff/pending``. The bounds at three
lanes are given in the following table.

===========  =====  ===============  =====  ======================
Copies       Beats  ceil(n / 3)      Bound  FIGURE line (sweep)
===========  =====  ===============  =====  ======================
6            1      2                3.00   ``rate_untunneled_6``
7            1      3                2.33   ``rate_untunneled_7``
8            1      3                2.67   ``rate_untunneled_8``
9            1      3                3.00   ``rate_untunneled_9``
10           1      4                2.50   ``rate_untunneled_10``
11           1      4                2.75   ``rate_untunneled_11``
12           1      4                3.00   ``rate_untunneled_12``
3            2      1                1.50   ``rate_tunneled_3``
4            2      2                1.00   ``rate_tunneled_4``
5            2      2                1.25   ``rate_tunneled_5``
6            2      2                1.50   ``rate_tunneled_6``
===========  =====  ===============  =====  ======================

The measured rates are recorded in ``runs/`` for each sweep run, beside these
bounds. The sweep run fails on a wrong beat only, not on a rate below its
bound.

The rates of the table hold while each queue stays in one lane from packet
to packet. When the queues of back-to-back packets move between lanes, a
copy waits for the earlier copy of its queue on the other lane to be handed
off, and each such hand-over costs one idle cycle (section 6). Take groups of
``N = 3r`` copies in full rows, one copy to each queue. If each lane took a
packet's rows in row order, a chain of copies could walk ``r - 1`` rows of
one lane in each packet and make one hand-over, so every order would reach
at least

.. code-block:: text

   R = 3r / (r + 1)     untunneled
   R = 3r / (2r + 1)    tunneled

copies a cycle, and the reverse order no more. That is 2.000, 2.250 and 2.400
for 6, 9 and 12 untunneled copies, and 1.000 and 1.200 for 3 and 6 tunneled
copies. The alternate run prints that bound beside each rate and fails
below 3.0. The row order of section 3.2 lets a lane issue first the copies whose queues' previous copies
leave first, which breaks such chains.

The measured rates of two alternating groups A and B over the same queues,
where copy ``k`` of A goes to queue ``k``, are given in the following table
for the RTL before and after the row order. Each cell gives the rates at
``N`` = 6, 9 and 12. They come from runs in Verilator on a copy of the
testbench whose run takes the order of B for each row, and for commit
f8c914b on a testbench of its own with the same traffic. Packets 40 to 259
of 300 are measured, as in the alternate run, which itself measures the
``(k + 1) mod N`` row at 6, 9, 12 and 15.

============================  ===================  ===================  ===================
Queue of copy ``k`` of B      RTL of d5de0ad       RTL of 8179346       RTL of f8c914b
============================  ===================  ===================  ===================
``k``, no queue moves         3.000, 3.000, 3.000  3.000, 3.000, 3.000  3.000, 3.000, 3.000
next lane in the same row     3.000, 3.000, 3.000  3.000, 3.000, 3.000  3.000, 3.000, 3.000
``(k + 1) mod N``             2.000, 2.571, 3.000  3.000, 3.000, 3.000  3.000, 3.000, 3.000
staircase order, given below  2.672, 3.000, 3.000  3.000, 3.000, 3.000  3.000, 3.000, 3.000
``N - 1 - k``, reverse order  2.000, 2.250, 2.400  3.000, 3.000, 3.000  3.000, 3.000, 3.000
============================  ===================  ===================  ===================

At fifteen copies, the RTL of f8c914b gives the following rates.

============================  ==============
Queue of copy ``k`` of B      RTL of f8c914b
============================  ==============
``k``, no queue moves         3.000
next lane in the same row     3.000
``(k + 1) mod N``             3.000
``N - 1 - k``, reverse order  2.500
============================  ==============

The staircase order is 0, 3, 4, 1, 2, 5 for six copies, 0, 6, 7, 3, 4, 5, 1,
2, 8 for nine and 0, 9, 10, 3 to 8, 1, 2, 11 for twelve. It needs one lane to
run two cycles behind another, which the spare places of section 3.3 allow.
In row order at six copies, the lanes that ran behind still held copies of
an older packet when the head packet's header was due, so that packet waited
for a free header slot and the rate stayed at 2.672.

Over all 720 orders of B at six copies, each run from reset, 85.0% reach
3.000 and the lowest rate is 2.568, against 11.4% and 2.000 in row order
(commit 8179346); on commit f8c914b the share is the same and the lowest
rate is 2.573. Each of 300 drawn orders at nine and at twelve copies
reaches 3.000, against 49.3% and 60.3% in row order. At fifteen copies a
lane's share of five rows is issued in row order (section 3.2), so the
reverse order stays at its row-order bound of 2.500, and of 300 drawn
orders (seed 1115) 68.0% reach 3.000 and the lowest rate is 2.500. These
orders, the 15% of six-copy orders and the tunneled groups of three below
miss the requirement of three copies a cycle, and they remain open. Entry
buffers of five rows would take the fifteen-copy orders into the sort. In
the rate models, a search over the next packet's order reaches the
remaining orders at six copies only with five header slots and places
(``runs/rate_lane_moving.rst``). The measured rates of commit 8179346 agree
within 0.0035 with those of the cycle model ``model/rate/cycle.py`` run with
entry buffers of four rows, the older place read first and four header
slots, except for 36 orders at six copies that come out up to 0.0051 lower.
In these the RTL issues the first packet of the run in row order without
waiting for its last row (section 3.2), which the model does not.

Tunneled groups of three stay at 1.000 for every order of B other than
(0, 1, 2), which alone reaches 1.500. A lane holds one copy of such a group, so it
has no order to choose. The orders at 1.000 remain below the requirement of
1.5 copies a cycle for tunneled groups of three. Tunneled groups of six with
the ``(k + 1) mod N`` or reverse order go from 1.200 to 1.500.

6. Ordering
===========

Copies to one queue leave in packet order (interface 7.2). Two rules give
this order, one at issue and one at the lane outputs.

At issue, a copy of the next packet may go to queue ``q`` only if the head
packet has no copy to ``q``. Copies to each queue therefore issue in packet
order.

At the outputs, each copy carries a sequence number taken from a 6-bit issue
counter of its queue. Copies issued in the same cycle are numbered in lane
order. Each lane keeps its own emit counter for each queue. It advances the
counter at the end of a cycle in which it hands off the last beat of a copy
to that queue itself, and one cycle later for a last beat of another lane,
which it learns from that lane's registered ``done`` pulse. A lane raises
``cp_valid`` for a copy's first beat only if the copy's sequence number
equals its queue's emit count, looking one step ahead on the ``done`` pulses
of the same cycle. A hand-over between lanes therefore costs one idle cycle.
The second beat of a tunneled copy needs no check, because both beats leave
one lane back to back.

Only the lane's own output register, counters and ``done`` register depend
on its ``cp_ready`` in the same cycle. The raw ``cp_ready`` never crosses the
strip, which keeps its 455 ps input budget local to the lane. All lanes leave
reset in the same cycle, so their counters agree.

A copy is thus held only at its lane's output, and only until the copy before
it to the same queue has left another lane. The center never holds an issue
because another lane has a copy to the same queue in flight. An issue-time
wait of that kind cut the rate to about one copy a cycle when consecutive
packets put the same queues in different lanes, which is the case that the
alternate run measures.

The hold cannot deadlock. Sequence numbers follow one issue order across the
block, and each lane keeps its copies in that order. The oldest copy in the
block is at the head of its lane, and its predecessor in its queue has
already left, so it leaves as soon as its ``cp_ready`` is high.

The counters wrap at 64, so fewer than 64 copies to one queue may lie between
issue and hand-off. A lane holds at most nine copies: four in its front
(section 3.3), one each in its rotate and finish stages, and three in its
output register and skid buffer. With the center's issue register of each
lane, at most 30 copies lie between issue and hand-off in three lanes, well
below 64. The row order of section 3.2 changes only the order in which a
lane issues the copies of one packet. Rows waiting in the entry buffers have
not issued and carry no sequence number, so they do not count.

6.1 Protocol models
-------------------

Two Murphi models under ``model/protocol`` check the rules of sections 3.2,
3.3, 6 and 8 and of interface 6.5 and 7. They are built at the smallest size
at which requests collide: two lanes, two queues and an allowance of two
credits a queue. ``make model`` generates and runs both verifiers with rumur
on three threads and fails on an error, and on a verifier that runs longer
than 300 s. ``make model-bad`` seeds a fault into a copy of each model and
fails unless the model reports it. Neither target is part of CI.

``credit_messages.m`` holds the messages between the block and the egress
queue manager: copy beats with ``cp_valid`` and ``cp_ready``, credits on
``cr_count``, and the restart when ``cr_active`` rises. The block issues a
copy of one or two beats whenever its queue has the credits, with at most one
copy a lane in flight, and may be reset in any cycle. The queue manager drains
beats and returns credits in any cycle, up to three a queue. A side fails on a
message that its state does not expect: a beat while ``cr_active`` is low, a
beat to a queue with no credit outstanding or no free place, a first beat
inside a copy on its lane or to its queue, a second beat without its first, a
beat that changes or leaves before its hand-off, and credits returned while
``cr_active`` is low. While ``cr_active`` is high and the queue manager has
seen it, the credits at the block, those on their way to it and the beats not
yet handed off must equal the credits that the queue manager counts as
outstanding, and those with its stored beats and the credits it owes must
make up the allowance.

``lane_pipeline.m`` follows the scheduler and the lanes cycle by cycle for
two packets, each with no row, one row or two rows in each of two lanes. A
lane reads one edit row a cycle into its entry buffer, the head packet's rows
ahead of the next packet's, and a row lands in the cycle after its read. A
lane's rows of a packet are ordered in the cycle in which the last of them
lands, and the first of them can issue in the next cycle. The order is by the
key of section 3.2, from the last lane and slot of each queue as they stand
at the start of the cycle, with every lane's next copy of the head packet
counted as taken, and it is worked out again in every cycle until the lane
takes its first copy of the packet, and then held. The model also holds the
head and next places with the issue rule of section 3.2, the credit counters
with the rule of section 8.1 and returned credits usable from the second
cycle, the issue counters and sequence numbers, four header slots a lane
with ``iss_last`` on the last copy taken, the four-place front with its
``iss_ready`` rule and no issue after a tunneled copy, the output register
and two-entry skid buffer behind the registered stall, and the emit counters
with the registered ``done`` pulses and the hold of section 6. In every cycle ``cp_ready`` of each
lane is chosen freely, and the queue manager drains one stored beat of each
queue and returns its credit in the next cycle. The checks are given in the
following table.

===========  ==================================================================
Check        Requirement
===========  ==================================================================
data         every beat carries the header of its own packet, so no header slot
             is written while a copy still has to read it
ownership    a copy reads only a written slot, no lane's front or skid buffer
             overflows, a first beat belongs to a copy issued to its lane, a
             second beat follows its first on that lane, and at most one lane
             shows a copy to one queue
counters     a lane's own hand-off and a peer's ``done`` pulse never fall on one
             queue in one cycle
order        a first beat leaves only after every copy of every earlier packet
             to its queue has completed, and while no other copy to its queue
             is between its beats
credits      no grant exceeds its queue's counter, and the counter less the
             credits being taken, the returned credits not yet counted, the
             beats in the block, the beats stored and the credits owed make up
             the allowance
sort         a lane takes the row with the lowest key of the rows not yet
             taken, ties in row order, only after all of its rows of the
             packet have landed, and a first beat carries the next sequence
             number of its queue
deadlock     no state has only cycles that lead back to itself, the model
             starting over once the last copy has left
===========  ==================================================================

The results of ``make model`` with the sorted issue are given in the
following table. The run times are those of the verifier alone, on three
threads.

===================  ==========  ===========  ==========  ========
Model                States      Rules fired  Run time    Result
===================  ==========  ===========  ==========  ========
``credit_messages``  1,864       239,220      under 1 s   no error
``lane_pipeline``    3,038,923   12,386,441   162 s       no error
===================  ==========  ===========  ==========  ========

Neither model finds an error in the rules as specified. The seeded faults of
``make model-bad`` and the errors that the models report are given in the
following table.

==========================================  ===================  ==========================================
Fault                                       Model                Error reported
==========================================  ===================  ==========================================
output hold removed                         ``lane_pipeline``    one copy of a queue shown across the block
issue rule removed                          ``lane_pipeline``    order: a copy leaves before a copy of an
                                                                 earlier packet to its queue
``done`` pulses not passed to other lanes   ``lane_pipeline``    deadlock
whole allowance returned at the restart     ``credit_messages``  credit conservation
outstanding credits kept across a reset     ``credit_messages``  credit conservation
rows ranked in row order, keys ignored      ``lane_pipeline``    sort: copy taken ahead of a row with a
                                                                 lower key
``iss_last`` on the last row instead of     ``lane_pipeline``    ownership: copy reads a free header slot
the last copy taken
==========================================  ===================  ==========================================

The counterexamples of the first two faults are replayed as directed cases of
the stall run, which pass on the RTL of commit d5de0ad and fail on copies of
it with the same rule removed. The third fault stops the alternate and stall
runs with copies outstanding, and the fourth fails the reset run on queue
overflow when the bench's queue manager model makes it. The two faults of
the sorted issue have no directed case in the bench. The first is the
issue order that the order run checks at the ports, and the second shows
at the ports only when a third packet's header is written into the freed
slot before the late copy reads it.

6.1.1 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_pipeline`` is built at two lanes, two queues, two packets, two rows
a lane and an allowance of two credits. A lane's share of two rows holds
copies of one beat, so a tunneled copy is always the only row of its lane.
Each place has an entry buffer of its own that holds its whole share, so the
buffer shared with the place two behind the head, its count of booked
entries and the reads for that place are not modelled. No share exceeds the
buffer, so the row order past four rows is not reached. Every packet is
sorted: the free packets of section 3.2, which issue in row order, are not
modelled, which leaves out no order that the sort does not already allow.
With two packets the four header slots never fill, so no packet waits for a
slot and no slot is written twice, and the data check cannot fail. Extra
invariants run on a copy of the model show that a front never holds four
copies and ``iss_ready`` never falls. An allowance of two credits stays below
the ``4 x LANES`` credits at which a queue takes several copies in one cycle,
so that rule and the numbering of copies to one queue in lane order are not
reached. The deadlock check is that of rumur, a state with no successor other
than itself. A liveness check that the last copy can always leave did not
finish within 300 s and is not part of the model. The model has no
configuration packet and no reset, its sequence numbers do not wrap, the
rotate and finish stages are folded into the issue stage, and a packet takes
a free place in any cycle instead of passing through the header store and the
preparation stage. Edits and all data other than the header's packet are left
out.

``credit_messages`` abstracts the block to credit counters and one copy a lane
at the port, with an order rule of its own that stands for section 6. The
delay of the reset synchronizer is not modelled, ``cr_active`` falling in the
cycle in which the block enters reset, and an allowance of two never needs a
return of three credits in one cycle.

6.1.2 Rules decided for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models had to fix the points below, which the specification leaves open.
They follow the RTL of commit d5de0ad except where a difference is given.

* A lane compares a first beat with its queue's emit count after this cycle's
  hand-offs, its own included. A copy that follows a copy to the same queue on
  the same lane therefore leaves in the next cycle, and only a hand-over
  between lanes costs an idle cycle. Section 6 names only the ``done``
  pulses.
* The next packet's copy is held back from a queue of the head packet's mask
  only while the head packet has copies left to issue. Section 3.2 gives the
  mask and section 6 the head packet's copies.
* The issue stage moves only when the output register and skid buffer can
  take its beat without a hand-off, counted from registers. This is the
  registered copy of ``cp_ready`` of section 3.3.
* ``iss_ready`` counts the copy issued in the current cycle. The RTL counts any
  copy that could be issued, which is stricter.
* A header slot may be written from the cycle after the last beat of its
  packet's last copy in the lane has read it. The RTL writes it one cycle
  later at the earliest.
* A beat handed off in the last cycle with ``cr_active`` high has reached the
  queue manager. If it was the first of two beats, the copy is dropped in the
  first cycle with ``cr_active`` low.
* After the restart the queue manager may return the free places over several
  cycles and later than the first cycle with ``cr_active`` high. Only the
  credits returned while ``cr_active`` is high are counted.

7. Configuration barrier
========================

A configuration packet leaves the arrival order only when no packet is
issuing, no issue is in flight and every lane reports ``idle``, that is, when
every copy of every earlier packet has completed its last beat at the copy
port. It then has the table ports to itself and writes its row. Later packets
wait behind it, so each packet is edited with the tables as they were when it
was accepted.

Waiting for the last table read alone is not enough. The source MAC is read
in the field editor, so a write allowed after the last table read could
change an earlier tunneled copy that was stalled before the editor. The
config run checks a source MAC write behind such a stalled copy.

The source MAC register is held in ``config_writer``, is not reset, and is
broadcast to every lane. A configuration packet drains the lanes, which
costs about one pipeline depth of issue cycles for each configuration write.

8. Credits and reset
====================

8.1 Credits
-----------

The block keeps one beat credit counter for each of the 16 queues. A copy
takes its credits at issue, one for an untunneled copy and two for a tunneled
one. Returned credits on ``cr_count`` are registered and counted only while
``cr_active`` is high, and can be spent from the second cycle after their
return. ``cr_active`` is a register.

Several lanes may take credits from one queue in the same cycle. To keep the
credit decision within one cycle, a queue with fewer than 12 credits takes at
most one copy, and none in the cycle after it took one. A queue with 12
credits or more covers any row of three tunneled copies, so the rule costs
rate only in a queue that is nearly out of credits.

8.2 Reset
---------

``rst_n`` is asynchronous at the port. ``reset_sync`` synchronizes it in two
flops, and one further register for each unit carries it to that unit, where
it acts as a synchronous reset. No flop has an asynchronous reset, because
the scan flops have none. The entry and exit delays are those of
interface 9. Control state and credit counters are reset, while the tables,
the source MAC and data-path registers are not.

8.3 Queue manager after reset
-----------------------------

The credit counters reset to zero. ``cr_active`` is low in reset and rises
when the block leaves reset. The queue manager returns no credit while
``cr_active`` is low and drops every copy whose last beat it has not
received. When ``cr_active`` rises it returns only the free places of each
queue, and after that one credit for each beat that drains (interface 7.1).
Granting the full allowance on the rise would overfill a queue that still
holds complete copies. The reset run resets the block with full queues
against a queue manager model that flags overflow.

9. Clocking
===========

The block has one clock port, ``clk``, and two clocks are defined on it, as
given in the following table. The chip's clock controller puts the shift
clock on ``clk`` in scan shift, so the block has one clock tree and no clock
mux. The two clocks never run together, and no path crosses between them.

=============  ======  ========  ============================================
Clock          Mode    Period    Source
=============  ======  ========  ============================================
``core_clk``   func    909 ps    ``clk``
``shift_clk``  shift   10 ns     ``clk``, asynchronous to ``core_clk``
=============  ======  ========  ============================================

``clk`` enters at the middle of the north edge. The tree builder builds the
whole tree from the pin, balanced to a skew bound of 25 ps, with LVT
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` buffers and its wires priced on M5.
It copies a clock gate down to groups of its registers where that clocks the
gate later, so that an enable from a port keeps more of the cycle. After
detailed routing, the flavours of the tree's cells are changed to bring
the routed arrivals together and, where that balance holds, to save power
(section 9.4). In layout R54 (commit 8f69d72, the flow of this document)
the tree has 2,423 buffers besides the 11 SRAM clock buffers of section
9.2 and the two delay buffers ahead of port clock gates, the insertion
delay at the flops is 414.9 to 447.0 ps at SS (mean 431.6 ps) and 247.9 to
280.7 ps at FF (mean 260.0 ps), and the skew at the flops is 32.1 ps at SS
and 32.8 ps at FF, within the block's aim of 40 ps. The same tree without
the routed balance (R52) had 51.4 and 43.5 ps, and the tree of ``BUFx12f``
alone (R19, release 1.1) 2,715 buffers and 70.4 ps at SS. The records of the tree's changes are
``runs/layout_r20_r40.rst``, ``runs/layout_r41_r52.rst`` and
``runs/layout_r53.rst``.

Each lane's output stage has a port clock gate, whose enable comes from
``cp_ready`` in the same cycle and is checked against the gate's own clock.
That clock arrives a branch before the port registers, so the path has the
input budget less the gate's lead. In R38, whose tree R52 keeps, lane 0's
gate was clocked 201.3 ps before the port registers' mean at SS, and the
path from ``cp_ready[0]`` to its enable was the block's worst at +20.1 ps,
below the setup margin of 24.7 ps, with the RVT gate's enable setup time of
67 ps. So after the tree and its repair, each clock gate whose enable an
input port reaches takes an LVT or SLVT gate (enable setup 41 to 54 or 34 to
49 ps at SS over the same slews, against 57 to 67 ps in RVT), with or
without a ``BUFx2`` ahead of its clock pin, and with the first tree buffer
below it resized, chosen so that a register below the gate keeps its
arrivals as built at SS and FF; a faster gate alone would clock the lane's
port registers earlier, and their hold margins are a few picoseconds
(``flow/cts_post.tcl``). In R52 to R54 lanes 0 and 2 have an ``ICGx1`` in
LVT and lane 1 an ``ICGx2`` in SLVT, lanes 0 and 1 with a ``BUFx2`` ahead;
the registers below lie within 3.8 ps of their arrivals as built, and in
R54 the earliest gate is clocked 186.3 ps before the port mean. The flow
reads setup at SS at +32.8 ps in R54, and its worst path is not a port
path.

The plan's balanced trunk is built by ``flow/clock_trunk.tcl`` when the flow
is run with ``CLOCK_TRUNK=1``: three levels of buffers at computed points
along the strip, eight taps at equal wire length from the pin, and the tree
builder working only below the taps and the clock gates. The tree builder
then balances each tap and each gated net on its own. In trial T5 the taps
reached 69 to 167 ps and the registers lay 435 ps apart, far outside the
30 ps port window. The cause is the taps' loads: the trunk hands each tap
the sinks of its stretch of the strip, and on R53's placement the eight
taps took 1, 305, 824, 813, 2,378, 399, 227 and 0 of the 4,947 sinks on the
clock port's net, with 35,437 flops behind clock gates whose trees come on
top (trial T6, ``runs/layout_r53.rst``, section 4). Equal wire to every tap
does not give equal arrivals under such loads, so the layout keeps the tree
builder's whole tree, which balances by load and depth.

Clock gates are ASAP7 ICG cells behind ``clock_gate``, one for each pipeline
stage of each lane, one for each of a lane's four header slots, one for
each row of the edit entry buffers and one for each descriptor entry. Their test enable is ``scan_en``, so every gate is open
in shift.

9.1 Port register arrivals
--------------------------

Registers on port paths must be clocked within 30 ps of their mean arrival,
at SS and at FF, and the block aims at 15 ps. Port budgets count from the
flops' mean arrival M, through a reference register clocked nearest to it.
The arrival that each side wants follows from the budgets of section 13 and
the derates of the constraints (5% early and late on cells and wires), for a
register clocked d ps after M:

* An input path is held at FF between the reference register's early
  arrival and the capture register's late arrival, 1.05 x (M + d). In run R24,
  with M = 249.8 ps, these were 230.0 ps and 262.3 ps at d = 0, so the path
  from the pin must carry 32 ps, 1.05 ps more for each ps of d, plus the
  register's hold time (about 5 ps) and the 8 ps of uncertainty: about
  45 ps at d = 0. A short input path, a port buffer and a wire, carries 19
  to 29 ps (three sample paths of R24, which were 28 to 47 ps short of hold
  before repair, at d = +9 to +18 ps). Each ps by which an input register is
  clocked ahead of M saves about 1 ps of hold delay on each of its paths,
  and 16 to 26 ps of lead would save the buffers altogether. Setup does not
  bind: the inputs' budgets leave 427 to 472 ps for a path of tens of ps.
* An output path is held at FF between the register's early arrival,
  0.95 x (M + d), followed by its clock-to-output and the path to the pin,
  and the reference's late arrival, with a minimum output delay of 0. The
  clock-to-output and the path cover that difference and the uncertainty
  with room to spare: in R30 the output registers lie up to 10 ps before M
  at FF and their paths take no hold buffer. In R19, which had 4,815, the
  sample paths read had theirs from the repair after global routing, on a
  clock estimate 106 ps wide (section 9.3). Setup does not bind either: the outputs' budget leaves 517 ps for
  the path.

Input registers are therefore best clocked as far ahead of the mean as the
window lets them, and output registers at the mean or after it. Since the
tree's delays at FF are about 0.62 of those at SS, a lead of 15 ps at SS is
about 9 ps at FF, and the aim of 15 ps at both corners bounds the lead by
the SS figure. The targets are 8 ps ahead of M for input registers and 4 ps
after it for output registers, at SS, which leaves about 7 ps for the
difference between the tree's estimated and routed arrivals.

The layout does not place them there. The tree builder balances every
leaf alike and ignores latencies asked for on pins, and the arrivals
estimated after the tree put some input registers up to 69 ps late where
the routed tree has them 16 ps late, so moves chosen on those estimates
went wrong (runs R29 and R32 to R34, ``runs/layout_r20_r40.rst``). In R54
the header input registers lie 419.2 to 439.1 ps at SS against a flop mean
of 431.6 ps, on average about 5 ps ahead of it. The routed balance of
section 9.4 counts the port registers' distance from their mean, and in
R54 they lie within 12.6 ps of it at SS and 11.9 ps at FF (R52: 16.4 and
16.7 ps, R19: 28.9 and 27.0 ps), inside the aim of 15 ps; the farthest
are lane 0's port registers, 414.9 to 439.1 ps at SS, at the west end of
the strip. Since hold is repaired on extracted wires only (section 9.3),
the input-port paths take the buffers that the routed tree asks for:
1,449 in R54 (R19: 2,511).

9.2 SRAM clock taps
-------------------

The SRAM clock pins are kept off the tree builder's macro tree. After the
tree is built, each SRAM gets a clock buffer of its own, fed from the branch
of the nearest leaf that clocks plain registers. Each net up that branch is
tried, and the one kept leaves the most of the least of four margins on
estimated wires: input and output hold over 12 ps, and input and output
setup over 60 ps, each counted up to 25 ps. An SRAM input needs about
50 ps of hold, so most macros are clocked ahead of their flops. In R38 the
SRAMs are clocked 265.3 to 415.7 ps after the pin at SS, against a flop
mean of 403.0 ps, and the SRAM paths take 552 hold buffers (R19: 1,306;
R52 and R54, whose taps are R38's: 595 and 510). Taps
chosen on wires estimated by the extraction rules took fewer (370 in run
R36), but the routed tree came out 12 ps wider.

9.3 Hold repair
---------------

Hold is repaired once, after detailed routing, on extracted wires, with a
margin of 8 ps. The repairs after the tree and after global routing fix
setup and design limits only, because neither estimate of the clock holds
up after routing. In R19 global routing read 106 ps of spread against 71 ps
extracted, and the repair at that step put in 7,165 hold buffers against
that picture (``runs/clock_r19.rst``). After the tree, the estimate put
input registers up to 69 ps late where routing has them 16 ps late, and a
repair there gave their paths 30 to 46 ps of routed hold slack where 8 ps
would do (run R24). In R54 the hold buffers number 4,383 (R53: 4,661; R52:
4,615; R38: 4,215; R19: 13,200).

9.4 Routed clock balance
------------------------

The tree builder balances its tree on wires priced on M5, to 24 ps of
spread at SS in R52, but the routed wires move whole branches: the
descriptor entries whose 64 flops lie over up to 126 um of the strip come
10 to 21 ps later than estimated, and lane 0's port and skid branches 10 to
12 ps earlier, so R52's routed tree spread 51.4 ps. Every cell of the tree
comes in three flavours of one footprint, so after detailed routing, on
extracted wires read for each corner and before the routed timing repair,
``flow/clock_balance.tcl`` makes cells on the paths of the latest and
earliest flops, and of the port register farthest from the port mean, one
flavour faster or slower, a step at a time, each kept only where the
spread at SS, half the spread at FF and a price on port registers past
13 ps come down. No cell moves and no wire changes, and the routed repair
then mends hold and setup against the new arrivals. Clock gates are only
made faster, and the delay buffers ahead of the port clock gates keep
their flavour. On R52's tree the step changed 41 cells, 32 from LVT to
SLVT and 9 from LVT to RVT, and the skew at the flops fell from 51.4 to
33.0 ps at SS and from 43.5 to 35.8 ps at FF (layout R53).

Then each LVT buffer of the tree, the deepest first, is tried in RVT, whose
internal power and input capacitance are about 4% lower, and kept where
the cost stays within 0.05 of the balanced tree's. In R54 1,506 buffers
stay in RVT: the clock network draws 9.47 mW at TT against R53's
9.60 mW, the skew is 32.1 ps at SS and 32.8 ps at FF, and the flops are
clocked 29 ps later than in R53 (``runs/layout_r53.rst``, section 6). The
whole tree in RVT before the balance (trial T9) drew 9.21 mW, but its
skew stayed at 48.3 ps and setup fell to +6.1 ps.

10. Scan
========

The block has full scan. Plain flops are replaced after the floorplan by
``SDFH`` scan flops of the same drive and Vt, and are stitched by location
into 32 chains after a first global placement. Once the clock tree is built,
each chain keeps its flops and its last flop, and takes its flops leaf by
leaf, so that a shift link joins two flops of one leaf wherever it can. In
run R10 this cut the links between leaves from 27,281 to 4,882, and the hold
buffers on shift links from 10,901 in R9 to 3,397. Since commit 8e898b4 the
leaves of a chain are taken latest first, by their arrival estimated after
the tree, so that a link between two leaves launches from the later one and
captures on the earlier one, and the skew that it crosses adds to its hold
margin. The shift links of R54 take 1,254 hold buffers, against 3,057 in
R19, which took its leaves in the order they first appeared and also
repaired hold after global routing (section 9.3). The chains are balanced
within one flop. Each chain runs from ``scan_in[c]`` on the north edge to
``scan_out[c]`` on the south edge. ``SDFH`` has only a QN output, so a chain
inverts the data it shifts. No chain ends on the first stage of a
synchronizer.

Shift runs at 100 MHz with ``scan_en`` high. With the 37,205 flops of the
synthesized design (synthesis of commit d5de0ad), a chain holds 1,162 or
1,163 flops and one load takes about 11.6 us. The layout of run R9 holds the
36,209 flops of the frozen RTL in chains of 1,131 or 1,132. Shift has its
own mode, port budgets and hold repair. The scan ports are declared in the
RTL, with ``scan_out`` tied low until the chains are stitched.

11. Floorplan
=============

11.1 Outline
------------

The outline is a strip about five times as wide as it is tall, sized for a
starting utilization of 46%. The core area and its sides are

.. code-block:: text

   A_core = (A_cells + A_taps + A_macros) / 0.46
   W      = sqrt(5 * A_core)
   H      = sqrt(A_core / 5)

where ``A_cells`` is the synthesized cell area with every flop counted as its
scan flop. The plan's estimate and the first synthesis at three lanes are
compared in the following table.

=============  ====================  ========================
Quantity       Plan's estimate       First synthesis (run R1)
=============  ====================  ========================
cells          55,000 to 60,000      88,845
``A_cells``    12,600 to 13,500 um2  18,786 um2
``A_macros``   15,202 um2            15,202 um2
``A_core``     about 62,000 um2      74,542 um2
``W`` x ``H``  about 557 x 111 um    611.0 x 122.0 um
=============  ====================  ========================

The synthesized design has more cells than the estimate, mostly in the
descriptor store's 256-way read and in the lanes' rotators and skid buffers.
Two lanes would come nearer the estimate but cannot reach 3.0 copies a
cycle, so ``LANES`` stays at 3 (runs/synth_count.rst). The outline comes
from the first synthesis by the formula above, and the layout flow derived
it again from each netlist until RTL freeze.

11.2 RTL freeze
---------------

The RTL is frozen at commit 907935c, whose netlist the routed layout of
record (run R9) implements, and the outline is fixed as given in the
following table (``FROZEN_CORE_SIZE`` in ``flow/config.mk``).

=========================  ======================================
Quantity                   Frozen value
=========================  ======================================
die                        615.60 x 126.36 um, 77,787 um2
core                       611.28 x 122.04 um, 74,601 um2
aspect of the core         5.01
rows                       452 rows of 0.27 um
starting utilization       46.0%, scan-mapped cells, taps, macros
utilization after routing  50.1%, without taps and fillers
=========================  ======================================

A later change of the RTL must fit this outline, and the floorplan then only
reports the utilization that the new netlist gives in it. The RTL first
changed after the freeze at commit d5de0ad, which gives each lane's
front two spare places (section 3.3) because alternating groups of 12 whose
queues move between lanes reached only 2.824 copies a cycle on the frozen
RTL (section 5). Its netlist has 91,942 cells and 37,205 flops, and layout
R12 implements it in the frozen outline at 46.68% at the start and 49.7%
after routing. It changed again at commit 8179346 for the row order of
section 3.2, whose netlist of 99,255 cells and 39,512 flops starts at
48.67% in the same outline (layout R14), and last at commit f06c709. Its
netlist of 99,677 cells and 40,065 flops starts at 48.96% and ends at
52.8% after routing in layout R19 of release 1.1 (``runs/layout_r14_r19.rst``),
and at 52.2% in layout R54 of release 1.2 (commit 8f69d72), and 52.3% in
R38 (commit ec27624), which have 8,817 and 8,985 fewer hold buffers
(``runs/layout_r53.rst``, ``runs/layout_r20_r40.rst``). The routed
figure is the final report's design area, 38,971 um2 in R54, over the
core's 74,601 um2. The 51.9% given earlier for R38 does not match its
final report (38,995 um2, 52.3%), and where it was read was not found.

11.3 Arrangement
----------------

From west to east the strip holds lane 0, the center, lane 1 and lane 2. The
center lies under the north header pins and holds the header store as two
facing pairs, the edit banks, the group table, the scheduler and the
descriptor store. Each lane column holds its tunnel bank, header slots,
rotator and editor, with its copy port pins on the south edge directly below.
The header bus leaves the center once to the west and once to the east, so
no cut across the strip carries more than one copy of the 512-bit word. Its
512 horizontal tracks take 24.6 um of M4 at the 48 nm pitch, or about 12 um
of M4 and 16 um of M6 when split between them.

The macros stand upright, in R0 or MY only, because their pins lie on M4
along one edge. Their pins face logic channels. An 84 um macro leaves 38 um of
rows in the 122 um height. Macros are placed by script from the data flow,
and pins by query for each edge.

12. Pins
========

Signals are routed on M1 to M7. Pins are placed on the north and south edges
only, on M5, the vertical layer that the pin placer uses for those edges. The pins on each edge are counted in the following table.

======  =================================================  ======
Edge    Ports                                              Pins
======  =================================================  ======
north   ``hdr_data`` 512, ``hdr_desc`` 64, ``hdr_valid``,    613
        ``hdr_ready``, ``clk``, ``rst_n``, ``scan_en``,
        ``scan_in`` 32
south   3 x (``cp_data`` 512, ``cp_desc`` 68,              1,811
        ``cp_valid``, ``cp_ready``), ``cr_count`` 32,
        ``cr_active``, ``scan_out`` 32
======  =================================================  ======

With a free track between neighbouring pins, a pin takes two tracks. The
sites that the 611 um south edge offers are given in the following table.

======  =====  =========  =============  ============
Layer   Dir    Pitch      Pin spacing    Pin sites
======  =====  =========  =============  ============
M5      V      48 nm      96 nm          6,364
M7      V      64 nm      128 nm         4,773
both                                     11,137
======  =====  =========  =============  ============

On M5 alone the 1,811 south pins fill 28% of the sites, and a lane's 582
pins need 56 um of edge under their lane column. M7 is the second vertical
layer, and with the pins alternated between the two layers they fill 16% of
the sites and a lane's group needs 37 um. The 613 north pins need 59 um on
M5 alone, within the center column, whose seven 84 um macros side by side
already span 117 um.

13. Timing budgets
==================

The core clock period of section 9 must be met at SS (0.63 V, 100 C), and
hold also at FF. Setup uncertainty is 27 ps and hold uncertainty 8 ps, so
882 ps are left in a cycle. Every input is registered before it reaches logic, except
``cp_ready``, and every output leaves a register. The port budgets and what
they leave inside the block are given in the following table. The last column
also allows for a port register clocked at the edge of the 30 ps window.

==================================  =============  ===========  ==========
Ports                               Budget         Left inside  With skew
==================================  =============  ===========  ==========
header stream inputs                input 410 ps   472 ps       442 ps
``cr_count``                        input 455 ps   427 ps       397 ps
``cp_ready`` to output registers    input 455 ps   427 ps       397 ps
every output                        output 365 ps  517 ps       487 ps
==================================  =============  ===========  ==========

The header stream inputs are ``hdr_valid``, ``hdr_data`` and ``hdr_desc``.
The outputs are ``cp_valid``, ``cp_data``, ``cp_desc``, ``cr_active`` and
``hdr_ready``. ``hdr_ready``, whose budget is left to the design, is given
the outputs' budget.

``cp_ready`` is held to the credits' budget because the same queue manager
drives it. Of its 397 ps, about 30 ps go to the flops' setup, and the rest
covers the pin's buffer, the wire into the lane and the load enable of the
lane's 581 output registers. In the constraints every input is driven by a ``BUFx4`` cell and every
port carries a 4 fF load.

Inside the block a stage has about 800 ps for logic and wire, after a flop's
clock-to-output of about 50 ps and its setup. The macros' typical view gives
218 ps from clock to read data, and 50 ps of setup and of hold on their
inputs, all estimates. Read data is therefore registered before heavy logic,
and macro inputs are driven from registers or shallow logic. The 50 ps of
hold at every corner is met with delay buffers on the macro inputs.

14. Power
=========

14.1 Power figures
------------------

For power and IR drop each macro is charged a fixed power at one access per
cycle. The charges are given in the following table.

=====================  =====  ==========  ==========
Macro                  Count  Each (mW)   Total (mW)
=====================  =====  ==========  ==========
``fakeram_256x128``    7      4.0         28.0
``fakeram7_64x256``    3      4.0         12.0
``fakeram_256x64``     1      2.5         2.5
all macros             11                 42.5
=====================  =====  ==========  ==========

The cells' power is taken from the peak workload, back-to-back packets to
groups that fill every lane with every copy tunneled and random header and
template bytes. Its activity comes from the workload run of the testbench,
and the resulting power is recorded in ``runs/``.

14.2 Power grid
---------------

VDD and VSS bumps sit on a staggered array at (25 + 50i, 25 + 50j) um in
block coordinates, with VDD where i + j is even and VSS where it is odd. Each
bump feeds the M9 straps of its rail under a 20 um pad. Over the 615.6 x
126.36 um die the array gives two rows, at y = 25 and 75 um, of 12 sites
each. Each rail then has 12 bumps, one every 100 um in a row and offset by
50 um between rows.

A bump is counted as a feed point only where its pad lies over the outline,
so its centre must lie between y = 10 and 116.36 um. The row at y = 125 um
therefore feeds nothing, because its pads reach past the north edge. That
band of centres is 106.36 um tall, more than twice the 50 um row pitch, so
it holds two rows at every offset of the array, and three where the lowest
row lies between y = 10 and 16.36 um. Between offsets with three rows, the
two-row cases run from rows at about y = 17 and 67 um to rows at about
y = 59 and 109 um. Along x, the planned array puts the first sites 25 um
from the west end and the last 40.6 um from the east end; shifted so that
the first site falls just short of x = 10 um, where its pad would overhang
the west edge, the first bump of each rail lies 59.9 um from the west end
and each rail keeps 11 bumps.

The IR runs take the planned offset and, as the envelope of the others,
the two extreme two-row offsets and the array shifted in x, alone and with
each extreme (``make ir-offsets``, section 14.3). The drop with the single
row at y = 25 um, which no offset of the array gives, is kept as a figure
for a top level that gives a row of sites over the block to other use: the
VDD bumps then stand 25 um from the west end and 90.6 um from the east end,
the VSS bumps 75 um and 40.6 um, and the north edge is 101 um from the row.

The sign-off configuration takes each bump as feed points on the M9 straps
of its rail under the pad, ten on each strap at a 2 um step
(``scripts/bump_sources.py``, which writes ``signoff/bumps_two_rows.toml``,
``signoff/bumps_one_row.toml`` and the offset cases
``signoff/bumps_two_rows_*.toml`` from the floorplan DEF). M9 runs north to
south in straps 2.0 um wide at a 6.4 um pitch, so a pad covers three or four
straps of its rail.

The grid is built from these layers:

* M8 and M9 carry power only, as a dense mesh that spreads current along the
  strip to its ends.
* M7 straps join the mesh to M5 and M6 straps.
* M5 and M6 straps are sparse over the lanes' rotators, which need M2 to M5
  for their mux trees, and denser over the center.
* M1 and M2 rails feed the cell rows.
* Each macro is joined on M5 over its M4 supply pins.

14.3 IR drop
------------

The specification's limit is 3% static drop per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so the limit is 2.4% per
rail at the workload's power, which is 16.8 mV at the 0.70 V of the TT
corner. The IR runs report the drop with the planned two rows, with two
rows at the other offsets of section 14.2, and with the row at y = 25 um
alone. Every two-row case must meet the 2.4% limit, and the planned one the
block's aim of 2.16%; the figures are recorded in ``runs/`` and
``doc/ir_report.rst``. With the planned offset layout R54 of release 1.2
drops 1.88% on VDD and 1.76% on VSS (R19: 1.80% and 1.71%). At the other
two-row offsets the worst is the array shifted in x with rows at y = 59
and 109 um: 2.38% on VDD in R54 (16.6 mV), just inside the limit, and
2.60% in R19, over it. The single row drops 3.78% and 3.17% in R54 (R19:
3.86% and 3.17%), over the limit.

15. Vt mix
==========

SLVT cells may make up at most 32% of the cells. RVT and LVT cells are free.
The project's own script measures the share on the final netlist.

16. Modes
=========

The block has two modes, given in the following table. Each mode has its own
constraints file.

======  =============  ===========  ==========================================
Mode    Clock          ``scan_en``  Use
======  =============  ===========  ==========================================
func    ``core_clk``   low          normal operation
shift   ``shift_clk``  high         loading and unloading the scan chains
======  =============  ===========  ==========================================

The flow itself times one constraints file with ``scan_en`` left free, so
that shift paths also get hold repair. Sign-off holds ``scan_en`` in each
mode by case analysis.

17. Sign-off
============

Sign-off is made at one flat level, ``barinas_mre``, against the locked
limits in ``signoff/barinas_mre.limits.toml``. The design has no
hierarchy of hardened blocks, so flat timing across a hierarchy does not
apply. The sign-off command measures the items in the following table.

=================  ===============================================================
Group              Measured
=================  ===============================================================
function           testbench on RTL and netlists, coverage, mutants, the
                   bench's FIGURE lines against the goals
logic              equivalence, netlist structure, the reset synchronizer crossing
timing             setup and hold in func and shift at SS and FF with extracted
                   parasitics and 5% OCV, port budgets, clock arrival at port
                   registers, slew, capacitance and fanout
layout             placement, routing, antennas, the power grid, power on the
                   workload, static IR drop
decks              DRC and LVS
=================  ===============================================================

The project's own scripts measure the rest, as listed in the following
table. Their results are recorded in ``runs/``.

=====================================  ==========================================
Script                                 Measured
=====================================  ==========================================
floorplan and scan check               utilization and aspect, keep-outs, pin
                                       sides, macro orientation, routing layers,
                                       32 chains balanced within one flop
Vt share                               SLVT share of the cells
clock spread                           skew and insertion at the port registers,
                                       header inputs against lane 0 and lane 2
                                       outputs
scan shift simulation                  a pattern shifted through every chain
reset simulation                       four-state run in which no control output
                                       is unknown after reset
=====================================  ==========================================

Timing through the macros at SS and FF rests on their typical view, so slack
on those paths is an estimate.

=========================
Barinas-MRE interface
=========================

Barinas-MRE takes one multicast packet header at a time from the ingress
lookup, and sends each copy of it, edited, to the egress queue manager on one
of its copy lanes. The block has one clock (``clk``) and one reset
(``rst_n``). Every output is driven from a register. Every input is
registered before it reaches logic, except ``cp_ready``, which loads or holds
its lane's output register in the same cycle.

``LANES`` is 3 in this implementation. Widths below that depend on it are
given as formulas.

1. Ports
========

The ports are listed in the following table. North and south name the edge of
the outline on which the pins are placed.

=============  =====  ================  =====  ==========================================
Port           Dir    Width             Edge   Function
=============  =====  ================  =====  ==========================================
clk            in     1                 north  core clock, or the shift clock in scan shift
rst_n          in     1                 north  reset, active low, asynchronous to clk
hdr_valid      in     1                 north  header stream valid
hdr_ready      out    1                 north  header stream ready
hdr_data       in     512               north  packet's first 64 bytes
hdr_desc       in     64                north  packet descriptor
cp_valid       out    LANES             south  copy stream valid, one bit a lane
cp_ready       in     LANES             south  copy stream ready, one bit a lane
cp_data        out    512 x LANES       south  copy beat, lane l in bits [512l+511:512l]
cp_desc        out    68 x LANES        south  copy descriptor, lane l in bits [68l+67:68l]
cr_count       in     32                south  credits returned, 2 bits a queue
cr_active      out    1                 south  block is out of reset and counting credits
scan_en        in     1                 north  scan shift enable
scan_in        in     32                north  scan chain inputs
scan_out       out    32                south  scan chain outputs
=============  =====  ================  =====  ==========================================

2. Byte order
=============

Byte 0 of a 512-bit word is the first byte of the packet on the wire and is
carried in bits [511:504]. Byte ``i`` is in bits ``[511-8i : 504-8i]``. Every
multi-byte field inside packet bytes is big-endian. A MAC address field
``mac[47:0]`` is written to bytes ``b`` to ``b+5`` with ``mac[47:40]`` first.

3. Header stream
================

A transfer takes place in a cycle in which ``hdr_valid`` and ``hdr_ready`` are
both high at the rising edge of ``clk``. Each transfer carries one whole
packet header. The upstream must hold ``hdr_valid``, ``hdr_data`` and
``hdr_desc`` stable from the cycle in which it raises ``hdr_valid`` until the
transfer.

``hdr_ready`` is high in at most every second cycle and is always low in
the cycle that follows a transfer, so at most one header is accepted every
two cycles. It is also low while the block is in reset and while 256
accepted packets of any kind wait in the block without having issued a copy.

The descriptor fields are given in the following table.

==============  ========  ==========================================================
Field           Bits      Meaning
==============  ========  ==========================================================
kind            [63:62]   0 data packet, 1 configuration packet, 2 and 3 reserved
group           [61:54]   multicast group, index into the group table
length          [53:40]   frame length in bytes, 64 or more
pointer         [39:0]    shared-buffer address of the frame's first byte
==============  ========  ==========================================================

A packet of kind 2 or 3 is accepted and discarded. It produces no copy and
changes no table.

4. Tables and registers
=======================

The block holds four tables, written only by configuration packets. Their
contents are not reset and are undefined after power-up until written. A reset
of the block leaves them unchanged.

=================  =======================  ===========  =================================
Table              Rows x bits              Copies       Read for
=================  =======================  ===========  =================================
group table        256 x 64                 1            each packet, by its group
edit bank          256 x 128                one a lane   each copy, by row
tunnel bank        64 x 256                 one a lane   each tunneled copy, by index
source MAC         1 x 48                   1            routed and tunneled copies
=================  =======================  ===========  =================================

Every tunnel bank holds the same templates, because a template write goes to
all lanes at once.

4.1 Group row
-------------

The group row has the fields below. Bits [31:0] are stored and ignored.

=============  ========  =========================================================
Field          Bits      Meaning
=============  ========  =========================================================
first_row      [63:56]   edit row of the group's first copy
copies         [55:50]   number of copies, 0 to 63
start_lane     [49:48]   lane of copy 0, taken modulo LANES
queue_mask     [47:32]   bit q set if any copy of the group goes to queue q
=============  ========  =========================================================

Copy ``k`` of a packet, for ``k`` from 0 to ``copies - 1``, is sent on lane
``(k + (start_lane mod LANES)) mod LANES`` with the entry held in that lane's
edit bank at row ``(first_row + (k + (start_lane mod LANES)) div LANES) mod
256``. A group with no copy
consumes its header and sends nothing.

``queue_mask`` must hold the queue of every copy of the group. The ordering of
section 7 holds only for groups that keep this rule. The mask may also hold
queues that no copy uses, which only delays later packets' copies to them.

4.2 Edit entry
--------------

The edit entry has the fields below. Bits [25:0] are stored and ignored.

=============  ==========  ========================================================
Field          Bits        Meaning
=============  ==========  ========================================================
queue          [127:124]   egress queue of the copy
vlan_op        [123:122]   0 keep, 1 push, 2 pop, 3 rewrite
tunnel         [121]       send the copy in a VXLAN tunnel
route          [120]       rewrite both MAC addresses (untunneled copies only)
vlan_tci       [119:104]   tag control information for push and rewrite
next_hop_mac   [103:56]    destination MAC
tunnel_index   [55:50]     tunnel bank row of the outer template
vni            [49:26]     VXLAN network identifier
=============  ==========  ========================================================

4.3 Tunnel template
-------------------

A template row holds 32 bytes, ``T[0]`` in bits [255:248]. ``T[0]`` to
``T[19]`` are the outer IPv4 header and ``T[20]`` to ``T[27]`` the outer UDP
header. ``T[28]`` to ``T[31]`` are stored and ignored. The block replaces the
IPv4 total length (``T[2:3]``), the IPv4 header checksum (``T[10:11]``), the
UDP length (``T[24:25]``) and the UDP checksum (``T[26:27]``) in every copy.
All other template bytes are sent as written.

5. Configuration packets
========================

A packet of kind 1 is a configuration packet. It carries one write, coded in
``hdr_data`` as below. The descriptor's group, length and pointer are ignored.

===========  ==============  ===========================================================
Field        Bits            Meaning
===========  ==============  ===========================================================
opcode       [511:504]       1 group row, 2 edit entry, 3 tunnel template, 4 source MAC
address      [503:496]       row to write; a template write uses bits [501:496]
lane_mask    [495:492]       edit entry writes: bit l writes lane l's edit bank
value        [255:0]         the row: group row in [63:0], edit entry in [127:0],
                             template in [255:0], source MAC in [47:0]
===========  ==============  ===========================================================

Any other opcode, and lane mask bits at or above ``LANES``, have no effect.
The packet is consumed either way and produces no copy.

A configuration packet keeps its place in arrival order. Its write takes
effect after every copy of every earlier packet has completed its last beat
at the copy port, and before any table is read for a later packet. Every
packet is therefore edited with the tables as they were when it was
accepted, whatever the copy ports and credits do meanwhile. The write is made
at most 5 cycles after the latest of its transfer, the last beat of every
earlier copy and the previous configuration write. A reset that starts
before then may discard it.

6. Copies
=========

6.1 Inner frame
---------------

Let ``h[0..63]`` be the accepted header and ``e`` the copy's edit entry. The
inner frame ``f`` is ``h`` after these edits, in this order:

1. Route. If ``e.route`` is set and ``e.tunnel`` is clear, ``h[0..5]`` is
   replaced by ``e.next_hop_mac`` and ``h[6..11]`` by the source MAC.
2. VLAN. Keep leaves the bytes unchanged (``n = 64``). Push inserts
   ``0x81 0x00 tci[15:8] tci[7:0]`` between ``h[11]`` and ``h[12]``
   (``n = 68``). Pop removes ``h[12..15]`` (``n = 60``). Rewrite replaces
   ``h[14..15]`` by the TCI (``n = 64``).

The block does not parse the frame. The configuration chooses the operation
that suits the frames of each group. The inner length is
``L = length + n - 64``.

6.2 Untunneled copy
-------------------

An untunneled copy is one beat. Its data bytes 0 to ``min(n, 64) - 1`` are
``f[0]`` onwards. A pushed frame is 68 bytes, so its last 4 bytes
(``h[60..63]``) are not sent, and the pointer is set back to fetch them from
the shared buffer. Bytes beyond the valid count are undefined.

6.3 Tunneled copy
-----------------

A tunneled copy is two beats that carry ``O[0..49]`` followed by ``f[0..n-1]``:

============  ==================================================================
Bytes         Content
============  ==================================================================
O[0..5]       ``e.next_hop_mac``
O[6..11]      source MAC
O[12..13]     0x08 0x00
O[14..41]     ``T[0..27]`` of template ``e.tunnel_index``, with the fields below
O[42..49]     VXLAN header: 0x08 0x00 0x00 0x00, ``e.vni[23:0]``, 0x00
============  ==================================================================

The replaced template fields are: IPv4 total length ``L + 36``, UDP length
``L + 16``, UDP checksum 0, and the IPv4 header checksum, which is the ones'
complement of the ones' complement sum of the ten 16-bit words of ``T[0..19]``
with the new total length and a zero checksum field. All lengths are taken
modulo 65536.

Beat 0 carries bytes 0 to 63 of that sequence, and beat 1 the remaining
``n - 14`` bytes from its byte 0.

6.4 Copy descriptor
-------------------

Each beat carries the copy descriptor below. Both beats of a tunneled copy
carry the same pointer, length, queue and tunneled fields.

=========  ========  ================================================================
Field      Bits      Meaning
=========  ========  ================================================================
pointer    [67:28]   shared-buffer address of the first frame byte not sent in
                     the beats: ``pointer + 60`` for an untunneled push,
                     ``pointer + 64`` otherwise (modulo 2^40)
length     [27:14]   length of the copy as sent: ``L`` untunneled, ``L + 50``
                     tunneled (modulo 2^14)
queue      [13:10]   ``e.queue``
bytes      [9:3]     valid bytes in this beat, 1 to 64
first      [2]       first beat of the copy
last       [1]       last beat of the copy
tunneled   [0]       ``e.tunnel``
=========  ========  ================================================================

The valid byte counts are therefore 64 (keep, rewrite, push) or 60 (pop) for
an untunneled copy, and 64 then 50, 54 or 46 for a tunneled one.

6.5 Copy stream handshake
-------------------------

A beat is handed off in a cycle in which ``cp_valid[l]`` and ``cp_ready[l]``
are high at the rising edge of ``clk``. Once ``cp_valid[l]`` is high, it and
the lane's data and descriptor stay unchanged until the beat is handed off.
``cp_ready[l]`` may change in any cycle and need not wait for
``cp_valid[l]``. The two beats of a tunneled copy leave on one lane in order,
and no other copy's beat leaves that lane between them.

7. Credits and order
====================

7.1 Credits
-----------

The block keeps one beat credit counter for each of the 16 queues. A copy
needs one credit for each of its beats, taken when the copy is issued inside
the block. ``cr_count[2q+1:2q]`` returns 0 to 3 credits to queue ``q`` in
each cycle. The block counts returned credits in every cycle in which
``cr_active`` is high and ignores ``cr_count`` in every other cycle. The
queue manager must never hold more than 255 credits for one queue outside
the block. A queue that receives tunneled copies must have at least two
places, because a tunneled copy takes both its credits at issue.

``cr_active`` is low during reset and rises in the cycle in which the block
leaves reset, with every counter at zero. The queue manager is expected to act
as follows, and the testbench's model of it does:

* While ``cr_active`` is low it returns no credit, and it drops every copy
  whose last beat it has not received.
* When it sees ``cr_active`` high after being low, it returns as credits the
  free places of each queue (its capacity less the beats it still stores),
  and after that one credit for each beat that drains.

Credits held by the block, beats in flight to the queue manager and beats
stored then always add up to each queue's capacity, so a queue never receives
a beat that it has no place for.

7.2 Order
---------

Copies to one queue leave in packet order: every beat of a copy of an earlier
packet is handed off before the first beat of a copy of a later packet to the
same queue, on any lane. The order between two copies of one packet to one
queue is free, but their beats do not interleave. Two beats to one queue
never leave in the same cycle. The block may hold a copy
at its lane's output until the copy before it to the same queue has left
another lane.

Copies to different queues, and copies on different lanes, are not ordered
against each other.

7.3 Contention
--------------

The following table gives the outcome wherever two requests meet on one
resource.

====================================  ===================================================
Case                                  Outcome
====================================  ===================================================
header store write and read           alternate cycles; a header every two cycles
configuration against data            section 5: applied between the packets around it
table write against table read        never in one cycle; the write waits for all
                                      earlier copies, later reads wait for the write
two configuration writes to one row   the later packet's value stays
credits returned against issue        a returned credit may be used from the second cycle
                                      after its return
two copies to one queue               section 7.2
source MAC write behind a stalled     the stalled copy keeps the old source MAC,
copy                                  because the write waits for it to complete
====================================  ===================================================

8. Throughput and latency
=========================

The required rates and latency bound are given in the following table, for
back-to-back packets with every ``cp_ready`` high and enough credits.

==============================  ===============  ==================================
Figure                          Bound            Traffic
==============================  ===============  ==================================
untunneled copies per cycle     3.0 or more      groups of 6 or more, untunneled
tunneled copies per cycle       1.5 or more      groups of 3 or more, all tunneled
first copy latency              12 cycles        from the header transfer's cycle
                                or fewer         to the cycle of the first beat,
                                                 block empty
==============================  ===============  ==================================

The block reaches the required rates for groups whose copy count is a
multiple of ``LANES``, at any start lane. A group whose copies leave a
partial last row loads one lane with ``ceil(copies / LANES)`` copies a
packet, so repeated packets to it reach at most
``copies / ceil(copies / LANES)`` copies a cycle, below the requirement. The following table gives
the rates that the block reaches at three lanes for the sizes of this kind
from 6 to 12 untunneled and 3 to 6 tunneled copies.

==========================  ===================
Group                       Copies a cycle
==========================  ===================
7 untunneled                2.333
8 untunneled                2.667
10 untunneled               2.500
11 untunneled               2.750
4 tunneled                  1.000
5 tunneled                  1.250
==========================  ===================

9. Reset
========

``rst_n`` is synchronized inside the block. The block enters reset within 4
cycles after ``rst_n`` falls and leaves it within 4 cycles after ``rst_n``
rises. ``rst_n`` must stay low for at least 8 cycles of ``clk``.

While the block is in reset, ``hdr_ready``, every ``cp_valid`` and
``cr_active`` are low, and ``cr_count`` is ignored. A reset of the block alone
discards every waiting header and every copy not yet completed, sets every
credit counter to zero, and keeps the tables and the source MAC, except
for a configuration write not yet made when the reset starts (section 5). A copy whose
first beat was handed off before the reset and whose last beat was not is
never completed, and the queue manager drops it (section 7.1). In the first
cycle after the block leaves reset it may accept a header and count credits.

10. Scan
========

In scan shift, ``scan_en`` is high and ``clk`` carries the 100 MHz shift
clock. The block has 32 scan chains from ``scan_in[c]`` to ``scan_out[c]``,
balanced within one flip-flop. The chains use flip-flops with an inverted
output, so a chain may invert the shifted data. In functional mode ``scan_en``
is low and ``scan_out`` carries no function.

Iller-PIFO interface
====================

Iller-PIFO takes packet descriptors from four ingress pipes, gives each packet
a weighted fair-queuing finish tag, and hands it to one of four scheduler
slices. Each slice returns its queued entries in rank order on its own dequeue
port. This document gives everything that is visible at the ports of the block
(``iller_pifo``) and of the hardened slice (``pifo_slice``), and the outcome of
every case where requests meet on one address or resource. The testbench and
the reference model are written from it.

All ports are synchronous to ``clk`` unless the table says otherwise. Every
input is captured in a register next to its pin, and every output comes from a
register. A transfer on a valid/ready port happens in a cycle where both are
high at the rising edge of ``clk``. A valid output holds its data until the
transfer, a reset or the start of BIST.

Block ports
-----------

========================== ===== ====== =====================================================
Port                       Dir   Width  Function
========================== ===== ====== =====================================================
``clk``                    in    1      core clock, 800 MHz
``rst_n``                  in    1      core reset, active low, asynchronous assertion
``enqN_valid`` (N = 0..3)  in    1      descriptor valid, ingress pipe N
``enqN_ready``             out   1      descriptor accepted
``enqN_desc``              in    64     descriptor
``deqN_valid`` (N = 0..3)  out   1      entry valid, slice N
``deqN_ready``             in    1      entry taken by the egress scheduler
``deqN_entry``             out   60     entry (rank, flow, length, handle)
``drop_valid``             out   1      drop notice, one a cycle at most, no flow control
``drop_flow``              out   10     flow of the dropped packet
``drop_length``            out   14     length of the dropped packet
``drop_handle``            out   16     handle of the dropped packet
``tck``                    in    1      test clock, 25 MHz, asynchronous to ``clk``
``tms``, ``tdi``           in    1      TAP inputs, sampled on the rising edge of ``tck``
``tdo``                    out   1      TAP output, changes on the falling edge of ``tck``
``trst_n``                 in    1      TAP reset, active low, asynchronous
``scan_en``                in    1      scan shift enable
``test_mode``              in    1      scan test mode, holds clock gates open
``scan_in``                in    22     scan chain inputs
``scan_out``               out   22     scan chain outputs
========================== ===== ====== =====================================================

``scan_in`` bits 4s to 4s+3 feed the four chains of slice s, and bits 16 to 21
feed the six chains of the top. ``scan_en`` and ``test_mode`` must be low in
functional operation and during BIST. In release 1.5 ``test_mode`` also
selects the SRAM test bypass (section Scan test).

Formats
-------

Descriptors
~~~~~~~~~~~

Bits [63:62] of every descriptor give its kind.

===== ============ ===========================================================
Kind  Name         Fields
===== ============ ===========================================================
0     packet       flow [61:52], length in bytes [51:38], handle [37:22]
1     flow write   flow [61:52], inverse weight [51:40], slice [39:38],
                   tag reset [37]
2     slice write  slice [61:60], register [59:58], value [57:52]
3     discard      none, the descriptor is accepted and dropped
===== ============ ===========================================================

Bits not listed are ignored.

Entry
~~~~~

An entry is what a slice queues and what leaves on ``deqN_entry``.

=========== ======= =============================================
Field       Bits    Meaning
=========== ======= =============================================
rank        [59:40] finish tag, bits [19:0], after slice limits
flow        [39:30] flow number
length      [29:16] length in bytes
handle      [15:0]  handle from the descriptor
=========== ======= =============================================

Flow state
~~~~~~~~~~

Each of the 1,024 flows has one 64-bit word. Flow bits [2:0] select one of
eight banks and bits [9:3] the word inside it. The last tag is 42 bits wide
and is stored in two fields, its low 32 bits in [31:0] and its high 10 bits
in [55:46].

=============== ======= ==================================================
Field           Bits    Reset value (after flow initialization)
=============== ======= ==================================================
last tag, low   [31:0]  0
inverse weight  [43:32] 256 (cost equals length)
slice           [45:44] flow bits [1:0]
last tag, high  [55:46] 0
(zero)          [63:56] 0
=============== ======= ==================================================

Flow writes, packets, rewinds (section Tail drop) and scrub visits (section
Scrubbing) change the flow state. Rewinds and visits change only the last
tag. The flow state cannot be read back.

Finish tag
----------

Tags are 42 bits wide, and all tag arithmetic is modulo 2^42. Each slice's
own V is 32 bits (section Virtual time and base). The top extends its copy
of each slice's V with a 10-bit era, which is 0 after reset and goes up by
one each time V passes a multiple of 2^32. The extended V is
``era * 2^32 + V``, which is V without the wraps, modulo 2^42. In this
section and in sections Tail drop and Scrubbing, V is the extended V.

For a packet of flow f with length L, read at the tag stage of its lane:

* ``cost = (L * W) >> 8``, where W is the flow's inverse weight. The largest
  cost is 262,080.
* V is the top's copy of the extended V of the flow's slice. The copy holds V
  after every entry that left the slice up to the cycle before the read of
  the flow word, which is the packet's transfer cycle when its read is
  granted at once. An entry leaves the slice in the cycle before it can
  first be on ``deqN``.
* ``d = (last - V) mod 2^42``, with the flow's 42-bit last tag. If
  ``d < 2^19`` the last tag counts as ahead of V, and ``start = last``.
  Otherwise it counts as behind, and ``start = V``.
* ``F = start + cost`` (mod 2^42).
* If ``(F - V) mod 2^42 > 15 * 2^G - 1``, where G is the bucket width
  exponent of the flow's slice, F becomes ``V + 15 * 2^G - 1`` and the packet
  is marked clamped.
* The flow's last tag becomes F, and the entry's rank is F[19:0].

A flow write with tag reset 1 sets the last tag to V of the flow's new slice.
So does a flow write that moves the flow to another slice, whatever its tag
reset bit, because a tag of the old slice cannot be compared with the new
slice's V. A flow write with tag reset 0 that keeps the flow's slice keeps
all 42 bits of the last tag, including any change by an operation still in
flight.

For example, take a slice whose V has wrapped twice and now reads 1,000, so
the extended V is ``2 * 2^32 + 1,000``. A flow of that slice whose last tag
``2^32 + 5,000`` was written one era earlier has ``d = 2^42 - 2^32 + 4,000``,
so its tag counts as behind and its next packet starts at V. With 32-bit
tags the same tag would have read 5,000 and counted as ahead.

Every operation on a flow (packet, flow write, rewind) sees the result of
every older operation on the same flow, in whatever lane it ran. Operations on
one flow use one bank, so they are ordered by the cycle in which the bank
arbiter grants their read. Descriptors of one ingress pipe are granted in the
order of their transfers. Between pipes the order is the grant order, which
is free where two of them wait for the bank at the same time (see
Conflicts).

Slices
------

Each slice queues up to 1,024 + ``WINDOW_DEPTH`` entries (28, set from the first synthesis) and
dequeues them in rank order with the rules below. Ranks are 20 bits and are
compared as offsets from the slice's bucket base.

Registers
~~~~~~~~~

Slice registers are written by slice-write descriptors (kind 2).

======== ============= ======== ============ ===========================================
Register Name          Reset    Accepted     Effect
======== ============= ======== ============ ===========================================
0        bucket width  10       4 to 14      G, buckets are 2^G ranks wide. Accepted
                                             only while the slice holds no entry.
1        watermark     16       2 to         refill starts while the window and its
                                WINDOW_DEPTH refills in flight hold fewer entries
                                minus 4
2, 3     (none)        \-       never        ignored
======== ============= ======== ============ ===========================================

A write with a value outside its range, or a bucket width write while the
slice holds an entry, is rejected and changes nothing. An entry is held by the
slice until it leaves on the slice's ``deq`` port, so entries waiting in the
top's dequeue port do not count. The slice reports
acceptance on its ``cfg_ack`` port, and the top's copy of G follows the
slice's own.

Before a slice write is sent, the top stops taking descriptors on all four
``enq`` ports and waits until no tagged entry is in flight between the tag
stage and any slice. Each ``enq`` port still takes one descriptor in the
cycle after the slice write's transfer, and it is tagged before or after the
write takes effect, like one transferred in the write's cycle. A descriptor
that another pipe transferred in the same cycle as the slice write, or that
still waits at its port, can be tagged before or after the write takes
effect. The write then goes to the slice, and the ports reopen once its
answer has reached the top. Every packet tagged after an accepted width
write is therefore clamped with the new width, and one tagged before it
reached the slice first. Writes are taken in the order of their transfers,
and writes from several lanes in one cycle in lane order.

Virtual time and base
~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a 32-bit virtual time V, 0 after reset. When an entry with
rank r is dequeued, V moves to the value whose low 20 bits are r and which
lies less than 2^19 ahead of V, if r is ahead of V[19:0] by less than 2^19.
Otherwise V stays. V never moves backward.

The bucket base is a multiple of 2^G, 0 after reset. The offset of a rank r is
``(r - base) mod 2^20``. Bucket b (0 to 15) holds offsets from ``b * 2^G`` to
``(b + 1) * 2^G - 1``. The base moves up, never down, to the lowest of: the
bucket that holds V, the bucket of the window's head, and the lowest bucket
that holds an entry or a refill in flight.

An arriving rank (from ``enq`` or from a bucket) is limited on arrival,
against the base as it will stand when the entry is inserted or written. The
base does not move past the bucket of an entry that has been limited and is
not yet inserted or written.

* an offset of 2^19 or more is behind the base, and the rank is raised to
  the base;
* an offset from 16 * 2^G to 2^19 - 1 is beyond the last bucket, and the rank
  is lowered to ``base + 16 * 2^G - 1`` and marked clamped.

Window and buckets
~~~~~~~~~~~~~~~~~~

The window is a sorted array of ``WINDOW_DEPTH`` entries in flip-flops. Each
of the 16 buckets is a queue of 64 slots in SRAM.

The boundary lies at or below every rank still in the lowest nonempty
bucket, counting the refills read from it and not yet inserted. A bucket
counts as nonempty until every refill read from it has been inserted into the
window. With every bucket empty there is no boundary. Every entry in the
buckets is therefore at or above the boundary, and every entry that goes into
the window below it, so the window holds the smallest ranks of the slice.

* An enqueue whose offset is below the boundary (or any enqueue, with no
  boundary) is inserted into the window, after every entry of equal rank.
* Any other enqueue is written to the tail of its bucket.
* When an enqueue finds the window full, the largest entry of the window and
  the new one (the youngest of equal ranks) is spilled to the head of its
  bucket, and the boundary follows the rule above. A spilled entry is smaller
  than every entry written to its bucket since it was last empty, except one
  that was refilled early from an inversion inside the bucket.
* A refill is never spilled. It waits while the window is full.
* A bucket write goes to its SRAM in the cycle after it is chosen, or, if a
  refill read takes that SRAM, later from the spill buffer. A refill of a
  slot whose write has not reached its SRAM takes the entry from that write
  (the write of the cycle, the write waiting for its SRAM, or the spill
  buffer), and the write is not made.
* A spill puts every refill that is read and not yet inserted back at the
  head of its bucket, in read order and behind the spilled entry, so that
  none of them reaches the window first. They are read again once the window
  falls below the watermark. A bucket keeps the slot of each refill read
  from it for this until the refill is taken into the insert register, and a
  write to it is dropped while its entries and those refills add up to 64. A
  refill in the insert register keeps no slot, because it is inserted in the
  next cycle, and at a spill the insert register holds the arriving entry. A
  refill put back that had taken its entry from a write is written again
  through the spill buffer in the next cycle.
* When the window plus its refills in flight hold fewer entries than the
  watermark, the head of the lowest nonempty bucket is read, one read a
  cycle and at most four in flight. Reads of the bucket just above can start
  in the cycle in which the lowest bucket's last refill is taken into the
  insert register, if that bucket holds at least two entries and no
  enqueue is being decided for the lowest bucket's tail. In every other case
  the reads of the next nonempty bucket wait until the last read of the lower
  one has been inserted. The lower bucket keeps the boundary until its last read
  has been inserted. An enqueue decided in that cycle is decided against the
  bucket that then becomes the lowest, so it goes into the window if it
  belongs to the lower bucket. A bucket write chosen for the lower bucket in
  that cycle keeps it nonempty, so it stays the lowest, and an enqueue
  decided in that cycle is then judged against it as usual.
* A refill is inserted at most three cycles after the cycle in which the
  window falls below the watermark (read address, read data, insert),
  unless an enqueue takes the insert port in that cycle. It then waits for
  the next free cycle.
* The dequeue takes the window's head as it stood at the start of the cycle.
  An insert and a dequeue can happen in the same cycle.

The slice keeps the boundary by seeing the lowest bucket, in the order in
which it will be refilled, as a front part and behind it a sorted run, whose
ranks do not fall from head to tail. The front part is sorted too when it
was a whole run of its own, and in any order otherwise. The slice keeps five
registers for that bucket alone.

================ ===== =========================================================
Register         Bits  Content
================ ===== =========================================================
``boundary``     20    at or below every rank of the front part and of the run
``front_count``  7     entries ahead of the run, refills in flight included
``front_sorted`` 1     the front part is sorted
``run_tail``     20    rank of the entry last written to the run
``run_floor``    20    at or below every rank of the run, while a front part
                       exists
================ ===== =========================================================

They change at the end of the cycle in which a bucket write is chosen,
whether it reaches its SRAM then or waits in the spill buffer, or in which a
refill is inserted. An enqueue is decided one cycle before its write or
insert, against the boundary and the lowest bucket as they will stand after
a spill or a change of the lowest bucket in the same cycle. A spill that is
dropped at a full bucket changes nothing. The enqueue sees the boundary from
before a raise of the same cycle, and the raise stops at its rank (below).

* A write to the tail at or above ``run_tail`` extends the run.
* A write to the tail below ``run_tail`` starts a new run with that entry,
  and its rank becomes ``run_floor``. Every entry then in the bucket or in
  flight joins the front part, a refill inserted in the same cycle too,
  which then raises nothing. The front part is sorted if it was empty
  before, since it is then the old run. A tail write is never below the
  boundary, because the boundary never rises past an enqueue that can still
  go to the tail (below).
* A spill to the head joins the front part, and the boundary falls to the
  spilled rank if that is lower. Without a front part, the boundary as it
  stood becomes ``run_floor`` and the front part is the spilled entry alone,
  which is sorted. With a sorted front part, the front part stays sorted if
  the spilled rank is at or below the boundary. The refills that the spill
  puts back keep their places behind it, in the front part or in the run.
* A refill insert from the front part shortens it by one. From a sorted
  front part it also raises the boundary to the refilled rank or to
  ``run_floor``, whichever is lower. A refill insert from the run raises the
  boundary to the refilled rank. Each raise stops at the rank of an enqueue
  for the same bucket decided in the same cycle, if that is lower, because
  that enqueue can still go to the bucket's tail. It stops there even when
  the enqueue goes into the window, so the boundary can fall to that rank,
  which only holds it lower.
* A bucket that becomes the lowest because the one below it has emptied
  starts with every entry in its front part, in any order, and with the
  boundary at the smallest rank written to it, spills included, since it was
  last empty. A write chosen for it in that cycle, and one still waiting in
  the spill buffer, count as written. Its order was not followed while it
  lay above.
* An empty bucket below the lowest that takes a spill becomes the lowest, with
  the spilled entry as its run and its rank as the boundary, and with no
  front part, because the refills of the former lowest bucket go back to
  that bucket. The same holds for the first write to an empty slice. The
  boundary never lies below the lowest bucket, so an enqueue for a lower
  bucket always goes into the window.

``front_count`` is exact except when a bucket above becomes the lowest or a
new run starts in the cycle of a refill insert. In the first case the slice
sets it to the entries of that bucket, plus the refills in flight, plus 3.
The 3 stand for a refill read, a pass (a write into an empty bucket that goes
straight to the insert register as that bucket's refill) and a bucket write,
each decided late in that cycle, whether or not it happens. It is therefore
at most 64 + 4 + 3 and never saturates. A count that runs high only holds the
boundary down for as many more refills.

For example, with ranks 100, 300 and 200 written in that order to an empty bucket
0, 200 starts a new run behind a front part of 100 and 300, which is sorted,
and the boundary is 100. The refill of 100 leaves the boundary at 100, the
refill of 300 raises it to 200 (``run_floor``), and a new rank 150 then goes
into the window and leaves first.

Order bound
~~~~~~~~~~~

Let an entry x be queued in a slice when entry d is dequeued from it. Then
``rank(d) <= rank(x) + 2^G - 1``, comparing offsets from the base, and
``rank(d) <= rank(x)`` if d and x are in different buckets. Entries of equal
rank leave in the order in which they reached the slice. Packets of one flow
that entered on one pipe leave in order, unless a drop of that flow rewound
its last tag while a later packet of it was queued, a flow write reset its
tag, or a flow write moved the flow to another slice and back (its tags then
start again from that slice's V). Packets of one flow that entered on
different pipes can reach the slice in either order, because the lane FIFOs
in between are served in round robin.

The limits on G keep the rank classes apart. V is a dequeued rank, so it
lies less than ``16 * 2^G`` above the base, and a new tag lies at most
``15 * 2^G`` ahead of V. An ahead offset therefore stays below
``31 * 2^14 = 507,904`` (it can come near that when V jumps with a clamped
entry that leaves a nearly empty slice, and such tags are then lowered into
the last bucket). A stale tag lies less than ``16 * 2^G`` behind. Both stay
clear of the 2^19 that separates ahead from behind.

Tail drop
~~~~~~~~~

A write to a bucket that holds 64 entries (counting writes still waiting in
the spill buffer and refills read from it that have not yet been taken into
the insert register) drops the entry being written, which is the arriving one
or the spilled one. A bucket that holds 63 entries while a refill read from
it sits in the insert register therefore takes one more write. The slice
sends a drop notice (flow, length, handle and the clamp mark) to the top. The
top's rewind lane then sets the flow's last tag to ``last - cost``, with the
flow's current inverse weight, but never below V of the flow's current slice
(the one in its flow word when the rewind reads it). With d as in section
Finish tag, the last tag becomes ``last - cost`` if ``cost <= d < 2^19``, and
V otherwise. A packet marked clamped is not rewound, because its clamped tag
added less than its cost. Every notice leaves on the block's ``drop`` port
after its rewind, one a cycle, in the order in which the rewind lane took
them.

Every accepted packet leaves exactly once, on a ``deq`` port or on the
``drop`` port.

Flow control
~~~~~~~~~~~~

The slice lowers its ``enq_ready`` while its spill buffer or its drop FIFO
(8 entries each) has four or fewer free entries. The drop FIFO's count
includes the entries in the slice's own input and insert stages, since each
of them can still cause a drop. The ready is registered on both sides of the
slice boundary, so up to four entries still arrive after it falls. Under
overload the drop port carries one notice a cycle, and the block loses no
entry and no notice. A rewind read comes ahead of the lanes, so a lane whose
flows share banks with the rewinds takes fewer than one descriptor a cycle.

Throughput and latency
----------------------

Each slice takes one enqueue and gives one dequeue per cycle, so the block
schedules 3.2 G packets/s at 800 MHz. This holds when the four enqueues of a
cycle use four different banks and four different slices, whether or not
each lane keeps to one bank, except for the reads that rewinds (section Flow
control) and urgent forced scrub visits (section Scrubbing) take. One
dequeue a cycle holds while the window holds an entry. While the lowest
buckets hold one entry each, the window can run empty with entries still
queued, because the reads of the next bucket then wait for the lower
bucket's last insert (section Window and buckets).

With each lane on a fixed bank, that bank is wanted in every cycle. A forced
visit of a flow in it becomes urgent and takes one read, so the lane loses
one transfer. Forced visits come once in 8,192 cycles, so the block then
schedules at least 4 - 1/8,192 packets a cycle (3.1999 G packets/s). With
four lanes on four banks only half of the visits fall in their banks, and
one transfer is lost in 16,384 cycles. With rotating banks, where each
lane's bank moves on by one every cycle, every bank goes unwanted for four
cycles in every eight. Each forced visit then reads in one of those cycles
before it becomes urgent, and no transfer is lost, as long as no drop notice
waits.

Where two lanes want the same bank in one cycle, the bank arbiter grants one
read per bank per cycle in round-robin order over the lanes. A rewind read
and an urgent forced scrub visit come first. Any other scrub visit takes a
bank only in a cycle that no lane wants it. Where two lanes send to one
slice, the slice crossbar grants one entry per slice per cycle in
round-robin order, and the other waits in its lane FIFO (4 entries). A lane
stops taking descriptors while its FIFO has no room for everything it has in
flight.

Latency, without contention:

* An enqueue that carries the smallest rank of its slice, below the
  boundary, is on its ``deq`` port in the tenth cycle after its transfer
  cycle (limit: ten). A smallest rank at or above the boundary joins its
  bucket and waits for the refills ahead of it, which misses the limit. Under
  the rules of section Window and buckets this happens while the lowest
  bucket still holds a front part in any order, for example the entries
  that it held when it became the lowest, in the cycles before the next
  refill of a sorted part is inserted, and to a rank equal to the boundary,
  which must stay behind the entries of equal rank.
* A refill from the lowest nonempty bucket is inserted into the window
  within three cycles of the window (with refills in flight) falling below
  the watermark (limit: five).

Scrubbing
---------

A last tag that V has passed by more than ``2^42 - 2^19`` would count as
ahead of V again. The rewind lane therefore visits every flow word. A visit
is an operation on the flow and is ordered with the others as in section
Finish tag. It sets a last tag that counts as behind V of the flow's slice
(d of 2^19 or more) to V, and keeps one that counts as ahead. The other
fields of the word do not change. There are two kinds of visit.

Free visits take the flows in the order 0, 1, ..., 1,023, 0, 1, ... from a
pointer of their own. The rewind lane offers one in every cycle in which no
drop notice waits and no forced visit is offered. The visit reads the word
only if no enqueue lane wants that bank in that cycle and no flow write to
the flow is in flight. The pointer moves to the next flow in either case.

Forced visits take the flows in the same order from a second pointer, one
every 8,192 cycles. With cycle 0 the first cycle after flow initialization,
forced visit k (k = 0, 1, 2, ...) is of flow ``k mod 1,024`` and falls due
in cycle ``D = 8,192 * (k + 1)``. It first waits for a cycle in which it can
read without taking a read from the enqueue lanes.

* In cycles D to D + 7 the visit is offered in place of a free visit, in
  each cycle in which no drop notice waits, and it reads under the same
  conditions as a free visit. Unlike a free visit it keeps its flow until it
  has read.
* From cycle D + 8 the visit is urgent. It goes ahead of the drop notices
  that wait in the top, and its read is granted ahead of the enqueue lanes.
  It waits only while a notice that the rewind lane has already offered
  waits for a flow write to the notice's flow, and while a flow write to its
  own flow is in flight. Each of the two waits lasts at most four cycles.

Each forced visit therefore reads its word in a cycle from D + 1 to D + 17,
whatever the traffic, and consecutive forced visits of one flow word are at
most ``1,024 * 8,192 + 16 = 8,388,624`` cycles apart. A tag written by a
packet, a rewind, a visit, or a flow write that resets the tag or moves the
flow lies less than 2^19 ahead of V, or at V. Once behind, it cannot count
as ahead again before V has moved by ``2^42 - 2^19``, which takes at least
17,895,767 cycles, more than twice that bound. The Iller-PIFO plan, section
Tags and scrubbing, derives both figures.

Only an urgent visit holds up other traffic. It takes at most one read from
the enqueue lanes, that of its bank in the cycle in which it is granted
(section Throughput and latency). The drop notices that wait are delayed by
at most five cycles, up to four while the visit waits for a flow write to
its own flow and one for its read.

Conflicts
---------

============================================ ==============================================================
Case                                         Outcome
============================================ ==============================================================
Same flow in several lanes in one cycle      Different lanes read the same bank, so one read a cycle is
                                             granted in round-robin order. Tags follow the grant order.
                                             Which lane goes first is free, and each packet's tag counts
                                             every packet of the flow granted before it.
Flow write then packet of the same flow      No read of a flow is granted while a flow write to it is in
                                             flight. From one pipe, the packet uses the new inverse weight
                                             and slice. From another pipe, a packet granted before the
                                             flow write uses the old ones, and its tag still counts.
Rewind and enqueue of one flow               The rewind is granted first and its tag is forwarded, so an
                                             enqueue of the flow still in flight sees the rewound tag.
Forced scrub visit and enqueue on one bank   For eight cycles the enqueue is granted, and the visit keeps
                                             its flow. An urgent visit is granted first, and the lane's
                                             read waits one cycle.
Free scrub visit and enqueue on one bank     The enqueue is granted, and the free visit moves on to the
                                             next flow without reading.
Two lanes to one slice                       One entry a cycle, round robin. The order of the two is free.
Enqueue and dequeue in one cycle of a slice  Both happen. The dequeue takes the head as it stood at the
                                             start of the cycle, and the enqueue is seen the next cycle.
Dequeue port held                            With ``deqN_ready`` low the dequeue port still takes up to
                                             three entries from its slice (output register and two skid
                                             entries). V moves as each entry leaves the slice.
Equal ranks                                  Leave in the order in which they reached the slice.
Refill and write on one SRAM                 The refill read wins. The write waits in the spill buffer, and
                                             a refill of a slot still in the buffer takes it from there.
Bucket full                                  The entry being written is dropped and a notice sent.
Drop notices of several slices               The rewind lane takes one waiting notice at a time, from the
                                             slices in round-robin order that starts after the slice of
                                             the notice it took last. While k slices keep notices waiting,
                                             their notices take turns on the ``drop`` port, each slice
                                             every k-th.
Slice write during traffic                   Ports close until the lanes drain; see Registers.
BIST against traffic                         While BIST runs, every ``enq`` port is closed, and every
                                             ``deq`` port and the drop port are idle. An entry offered on
                                             a ``deq`` port when BIST starts is withdrawn. Flow state,
                                             queued entries and drop notices in flight are lost.
============================================ ==============================================================

Resets
------

``rst_n`` resets everything on ``clk``. Its assertion reaches the core
asynchronously, and its release passes a two-flop synchronizer, so the core
leaves reset two or three ``clk`` cycles after ``rst_n`` rises. The slices get
a registered copy one cycle later. The minimum low time of ``rst_n`` is four
``clk`` cycles. After reset the top writes every flow word (128 cycles), and
only then raises ``enqN_ready``, at most 136 cycles after ``rst_n`` rises. Queued entries, drop notices in flight and
BIST results are lost. ``rst_n`` does not reset the TAP.

``trst_n`` resets the TAP alone: its state machine goes to Test-Logic-Reset,
the instruction register to IDCODE, and the BIST run bit to 0. Entering
Test-Logic-Reset through ``tms`` does the same. Its minimum low
time is one ``tck`` period (40 ns). A BIST run in progress stops when the run
bit falls, and traffic is not affected otherwise.

No port accepts a transfer while the logic behind it is in reset, during flow
initialization, during BIST, or while a slice write drains the lanes.
``enqN_ready``, ``deqN_valid`` and ``drop_valid`` are 0 from the first clock
edge of reset. A transfer at that edge still happens: a descriptor taken then
is lost with the queued entries, and an entry taken then has left.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that captures ``0001``. The block has no boundary-scan register.

=========== ======== ====== ==========================================================
Instruction Code     Length Data register
=========== ======== ====== ==========================================================
IDCODE      ``0001`` 32     ``0x0000_0001``; reset value of the instruction register
MBIST_RUN   ``0010`` 1      run bit, read and written. BIST runs while it is 1
MBIST_STAT  ``0011`` 10     read only: bit 0 banks done, bit 1 banks fail, bits 2s+2 and
                            2s+3 done and fail of slice s
BYPASS      ``1111`` 1      bypass; every other code selects it too
=========== ======== ====== ==========================================================

A run bit that rises starts March C- on the eight flow banks and on the four
SRAMs of every slice at once. Done bits rise when each engine finishes, and a
fail bit is valid once its done bit is high. The status stays until the run
bit falls, which returns every SRAM to functional use. The block takes
traffic again only after ``rst_n`` has been asserted. The run bit must be 0
before that reset, because ``rst_n`` does not reach the TAP and a run bit
still at 1 would start BIST again. The status bits cross
to ``tck`` through synchronizers, so a read is taken at least three ``tck``
cycles after the last done bit rose. A full run takes about 2,600 ``clk``
cycles, and every done bit is high at most 2,800 cycles after the ports
close. A reset must follow BIST before traffic.

Scan test
---------

The 22 scan chains shift while ``scan_en`` and ``test_mode`` are high, on
``clk`` at 10 ns. For a capture, ``test_mode`` stays high and ``scan_en``
falls for one ``clk`` edge. ``test_mode`` holds every clock gate open, so
every chain flop captures. A reset must follow scan test before traffic.

In release 1.4 the flops that take an SRAM's or a bank's read data capture
the array's output, whose content is unknown at a capture. These are the
slice's insert register and BIST fail flag, and at the top the tag lanes'
stage-2 registers (last tag, virtual time, slice, span and the inverse
weight's digit products) and the bank sequencer's fail flag.

SRAM test bypass (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section applies to release 1.5, the ECO'd design. Release 1.4 has no
bypass, and its SRAM wrappers return the array's read data in every mode.

While ``test_mode`` is high, every bucket SRAM and flow bank returns a
bypass word in place of its array's read data. The block's ``test_mode``
selects it for the eight banks, and the slice's ``test_mode`` port for the
slice's four SRAMs. The word is formed from the values at the macro's input
pins in the same cycle, after the BIST multiplexer, so it carries the
functional request while ``bist_active`` is 0 and the BIST engine's request
while it is 1. Every bit is the write data bit at the same position, and the
pins that carry no data are folded into the low bits by XOR (``^`` below).
While ``test_mode`` is low the read data is the array's, as in release 1.4.

Bucket SRAM (``fakeram_256x64``):

============ ============================ ====================================
Read bits    Value while ``test_mode``    Reaches
             is high
============ ============================ ====================================
0            ``wd_in[0] ^ ce_in``         insert register, BIST compare
1            ``wd_in[1] ^ we_in``         insert register, BIST compare
2 + i,       ``wd_in[2+i] ^ addr_in[i]``  insert register, BIST compare
i = 0 to 7
10 to 60     ``wd_in`` of the same bit    insert register, BIST compare
61 to 63     ``wd_in`` of the same bit    BIST compare only
============ ============================ ====================================

Flow bank (``fakeregfile_128x64``):

============ ================================= ===============================
Read bits    Value while ``test_mode`` is high Reaches
============ ================================= ===============================
0            ``wdata_in[0] ^ wen_in``          tag lanes, BIST compare
1 + i,       ``wdata_in[1+i] ^ waddr_in[i]``   tag lanes, BIST compare
i = 0 to 6
8            ``wdata_in[8] ^ ren_in``          tag lanes, BIST compare
9 + i,       ``wdata_in[9+i] ^ raddr_in[i]``   tag lanes, BIST compare
i = 0 to 6
16           ``wdata_in[16] ^ mask``           tag lanes, BIST compare
17 to 55     ``wdata_in`` of the same bit      tag lanes, BIST compare
56 to 63     ``wdata_in`` of the same bit      BIST compare only
============ ================================= ===============================

The mask is the bank's write mask of bits 45:32 (inverse weight and slice),
the one signal that ``wmask_in[45:32]`` carries. It is
``bist_active || !write_tag_only``, so it is 0 for a write-back of the last
tag alone and 1 otherwise. The other mask bits are always 1. The word
reaches the slice's insert register through the refill multiplexer, and the
tag lanes' stage-2 registers through the bank crossbar, in the same cycle
as the pins that form it. The bits that reach only the BIST compare hold no
fold.

For example, take bank 3 in a capture where the loaded flops, with
``bist_active`` at 0, make a functional read of word 5 and no write
(``wen_in`` 0, ``ren_in`` 1, ``raddr_in`` 5, mask 1) while ``wdata_in`` and
``waddr_in`` are 0. Its read word is then ``0x0000_0000_0001_0b00``, with
bit 8 from ``ren_in``, bits 9 and 11 from ``raddr_in`` and bit 16 from the
mask.

A capture then sees the following.

* Every flop that captures read data takes a value that follows from the
  chains' load and the inputs. None depends on the arrays, which are not
  read while ``test_mode`` is high.
* The logic behind the read data, the BIST compares included, is
  controlled through the write data, which the chains' flops drive, whatever
  they load into ``bist_active``.
* The logic in front of the pins (the BIST multiplexer and the drivers of
  the address, enable, data and mask pins) is observed in the same capture
  through the read bits.

The arrays still take every write that their pins make while
``test_mode`` is high, so scan test can change their content.

BIST must run with ``test_mode`` low. With ``test_mode`` high, each compare
reads the bypass word in place of the array, which in the compare's cycle
is the engine's own write data and address at the pins, folded as above.
The engines drive the complement of the expected value as write data in
every element that reads, and the address lands in bits 9:2 of a bucket
SRAM and 15:1 of a bank, so the compare sees a mismatch from the first read
on. Every fail bit then rises whatever the arrays hold, and MBIST_STAT reads
``0x3FF`` where a passing run reads ``0x155``. A failing run with
``test_mode`` high therefore says nothing about the SRAMs. The bench's
``mbist`` run on the patched RTL with ``test_mode`` forced high while BIST
runs reads ``0x3FF`` (``make bist-test-mode``, run 36).

Slice ports
-----------

The slice's ports are all on its spine edge, and every one is registered on
both sides of the boundary.

================ ===== ====== ===========================================================
Port             Dir   Width  Function
================ ===== ====== ===========================================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronous reset, active low, from a register at the top
``enq_valid``    in    1      entry valid
``enq_ready``    out   1      registered ready, see Flow control
``enq_entry``    in    60     entry, rank already tagged
``enq_clamp``    in    1      the entry's tag was clamped at the top
``deq_valid``    out   1      head entry valid
``deq_ready``    in    1      entry taken (registered at the top, so it is a cycle old)
``deq_entry``    out   60     head entry
``drop_valid``   out   1      drop notice valid
``drop_ready``   in    1      notice taken
``drop_flow``    out   10     flow
``drop_length``  out   14     length
``drop_handle``  out   16     handle
``drop_clamp``   out   1      the dropped entry was clamped and is not rewound
``cfg_valid``    in    1      slice write, one cycle
``cfg_reg``      in    2      register number
``cfg_value``    in    6      value
``cfg_ack``      out   1      one cycle, the answer to a slice write
``cfg_accept``   out   1      with ``cfg_ack``: 1 if the write was accepted
``cfg_width``    out   4      current G
``vtime``        out   32     virtual time V
``bist_run``     in    1      BIST run bit, synchronized to ``clk`` at the top
``bist_done``    out   1      March C- finished on all four SRAMs
``bist_fail``    out   1      a read differed, valid with ``bist_done``
``scan_en``      in    1      scan shift enable
``test_mode``    in    1      scan test mode
``scan_in``      in    4      scan chain inputs
``scan_out``     out   4      scan chain outputs
================ ===== ====== ===========================================================

The slice acts on its own registered copy of ``deq_ready``, so a ``deq``
transfer happens in a cycle where ``deq_valid`` is high at the slice's output
and ``deq_ready`` was high at its input in the cycle before. The top's
dequeue port keeps room for every entry that can arrive after it lowers the
ready. The same holds for ``drop``. After a BIST run the slice stays closed
until the next reset, because its SRAMs no longer hold its buckets.

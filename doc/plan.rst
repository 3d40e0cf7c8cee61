Iller-PIFO plan
===============

Iller-PIFO schedules packet descriptors for four port groups of the switch
traffic manager. Four ingress pipes hand it 64-bit descriptors on the north
edge. For each pipe a rank computer reads the state of the packet's flow and
gives the packet a weighted fair-queuing finish tag, and a crossbar passes the
tagged entry to the slice that serves the flow's port group. Each of the four
slices keeps its entries in rank order and offers the smallest one on its
dequeue port on the south edge. A slice takes one enqueue and gives one
dequeue per cycle at 800 MHz, so the block schedules 3.2 G packets/s.

The design has two levels. The top, ``iller_pifo``, is a spine of common logic
down the middle of the die, and it holds four copies (``u_slice0`` to
``u_slice3``) of the hardened partition ``pifo_slice``. What is seen at the
ports of either level is specified in the Iller-PIFO interface. This
document describes how the design meets that specification and how it is
clocked, floorplanned and powered.

Data flow
---------

A descriptor is captured by the ``enq_port`` of its pipe and decoded by kind.
A packet goes down the ``tag_lane`` of that pipe. The lane reads the flow's
word from one of eight ``flow_bank`` memories, multiplies the length by the
inverse weight, computes the finish tag and writes the last tag back under
the bank's write mask. Flow writes write the whole word. Because the
write-back comes a fixed number of cycles after the read, each bank sees at
most one read and one write a cycle, and the lane does not stall between the
two. The tag stage takes the last tag from the youngest older operation on the
same flow that is still in flight in any lane, including writes that are not
yet visible at the bank's read port, and it takes the bank's value only when
there is none. Only the last tag is forwarded. For this reason the bank
arbiter grants no read of a flow while a flow write to it is in flight. A
later packet then reads the new inverse weight and slice, and its write-back
cannot undo the flow write.

The tagged entry goes to the 4-entry FIFO of its lane in ``slice_xbar``, which
sends one entry a cycle to each slice in round-robin order over the lanes. An
empty FIFO is bypassed. A lane admits a new descriptor only when its FIFO has
room for everything that the lane already has in flight. The block reaches
3.2 G packets/s when the four enqueues of a cycle use different banks and
different slices, less the bank reads that rewinds and urgent scrub visits
take ahead of the lanes (Iller-PIFO interface, section Throughput and
latency). We measure it in the sustained-workload run twice, once with
each lane held to one bank and once with the banks rotating.

In the slice, an entry whose rank is below the boundary is inserted into the
sorted window, and any other entry is written to the tail of its bucket in
SRAM. The window's head is the slice's dequeue output, and the top registers
it once more next to the ``deq`` pins. When the window runs below its
watermark, the bucket controller refills it from the head of the lowest
nonempty bucket. The rules for the boundary, spills, refills and the bucket
base are given in Iller-PIFO interface, section Window and buckets.

When a bucket is full, the slice drops the entry being written and returns a
drop notice. ``drop_merge`` passes the notices into the fifth lane, the rewind
lane, which takes the packet's cost back off its flow's last tag and then puts
the notice on the block's ``drop`` port. The rewound tag is forwarded like any
other. The rewind lane also visits the flow words to scrub old tags (section
Tags and scrubbing).

Configuration travels on the enqueue stream. ``cfg_decode`` sends a flow
write down its lane like a packet. A slice write goes to the slice's ``cfg``
port only after the enqueue ports have been closed and the lanes have drained,
as Iller-PIFO interface, section Registers, describes.

Internal formats
~~~~~~~~~~~~~~~~

The formats at the ports are in Iller-PIFO interface, section Formats. Inside
the slice, an entry carries one more bit, the clamp mark, which is set when
the top clamped its tag or the slice lowered its rank. The mark travels with
the entry through the window and the bucket and comes back with a drop
notice. The rewind lane uses it to skip a packet whose tag added less than its
cost.

================= ===== ===================================================
Format            Width Fields
================= ===== ===================================================
Window entry      65    entry [59:0] as at ``deq``, clamp mark [60],
                        bucket number [64:61]
Bucket SRAM word  64    window entry [60:0], bits [63:61] written as zero
Slice drop notice 41    flow, length, handle, clamp mark
Lane FIFO slot    63    flow, length and handle (40 bits) taken from the
                        port head at the bank grant, rank, clamp mark and
                        slice (23 bits) from the tag stage
================= ===== ===================================================

Tags and scrubbing
~~~~~~~~~~~~~~~~~~

A lane decides whether a flow's last tag is ahead of V by comparing the two
modulo the tag width, so a tag that V has passed by nearly the whole range
counts as ahead again. With 32-bit tags that happened after about 17,500
cycles of fast dequeues (21.8 us), and the single scrub pointer waited at a
bank that a lane read in every cycle, so no word was
visited while such traffic lasted (design review S5). We widen the tags by E
bits and give every word a visit at least once every F x 1,024 cycles.

The tags are 42 bits (E = 10). The high bits sit in the flow word's free
bits above the slice field, so the banks keep their size. The slice still
sees a 20-bit rank and a 32-bit V, and the spine extends its copy of each
slice's V with a 10-bit era. V moves by less than 2^19 in a cycle, so a fall
of bit 31 of the copy is one wrap. The spine counts the era from bit 31 of
the copy two cycles back, which is exactly the age of the V that a lane's
tag stage holds, so no lane carries the era down its stages.

The tag stage keeps its depth. Inside the 2^19 window of the ahead test, last
can only have wrapped past V's era when V lies in the upper half of its era
and last in the lower, so the test adds a 10-bit equality with the era or
the next one, beside the 19-bit compare. Every tag that a lane computes lies
less than 2^20 ahead of V, so its era is V's era or the next, chosen by its
bit 31, and no adder grows. The bound test is only used together with the
ahead test, and the bound lies less than 2^18 above V, so it stays 32 bits
wide.

We size E and F as follows.

* V moves on a dequeue, at most one a cycle, by at most
  15 x 2^14 - 1 = 245,759. A dequeued rank was tagged at most the clamp
  limit 15 x 2^G - 1 ahead of a copy of V no newer than the current one, with
  G at most 14. The slice raises a rank only to its base, which lies at or
  below V, and lowers a rank only below its own value, so neither puts it
  further ahead.
* A packet, a rewind, a visit, and a flow write that resets the tag or
  moves the flow all leave a tag less than 2^19 ahead of the V that they
  used, or at it. Once V has passed the tag, the tag can only count as ahead
  again after V has moved by 2^(32+E) - 2^19, which takes at least
  (2^(32+E) - 2^19) / 245,759 cycles. We call this the safe time.
* A forced visit falls due every F cycles. For eight cycles it waits behind
  the drop notices and reads only in a cycle in which no lane wants its
  bank. It is then urgent and goes ahead of both. At worst a notice taken in
  the last of the eight cycles waits four cycles for a flow write to its
  flow, and the visit then waits four more for a flow write to its own
  flow, so it reads at most 17 cycles after falling due. Visits of one word
  are thus at most 1,024 x F + 16 cycles apart, and we keep that within half
  the safe time.
* An urgent visit takes one read from a lane whose bank is busy, so a lane
  loses at most one transfer in F cycles.

=== ====== ================= =============== ==================
E   F      Safe time         Visit bound     Lane reads lost
=== ====== ================= =============== ==================
8   2^11   4,473,940 cycles  2,097,168       1 in 2,048
10  2^13   17,895,767 cycles 8,388,624       1 in 8,192
12  2^15   71,583,077 cycles 33,554,448      1 in 32,768
=== ====== ================= =============== ==================

E = 10 and F = 2^13 keep the visit bound 559,259 cycles below half the safe
time (8,947,883 cycles, or 11.2 ms) and cost a busy lane one read in 8,192.
The extra bits cost 277 flops: 40 in each of the five lanes (the forwarded
tag of the read stage, the two collected tags and the tag register), 12 for
each slice's era and its two copies of bit 31, 4 for the slice number of the
rewind lane's last two stages, and 25 for the forced visits (a 13-bit period
counter, a 10-bit pointer, the pending flag and the request's forced bit).
The top's synthesized netlist grows from 5,740 to 6,017 registers. E = 8
would cost a busy lane four times as many reads, since its safe time is a
quarter as long and forced visits must come four times as often. E = 12
would add about 50 flops and a wider equality in the tag stage, only to
make forced visits four times rarer than the one in 8,192 cycles that a busy
lane already affords.

Free visits still take every cycle in which no lane wants a bank and no
notice waits, and their pointer moves on when the bank is taken, so in
light traffic a word is visited about every thousand cycles. Only forced
visits count toward the bound.

A forced visit first waits for an idle bank because the lanes' traffic can
turn one lost read into many. Where a source picks a descriptor's bank from
its cycle count in the cycle in which it first offers it, a lane whose read
was taken keeps its old bank for a cycle and meets the next lane there. Round robin can make it lose again, and the lanes then
settle into a phase in which two of them share a slice for good. With
rotating banks every bank goes unwanted for four cycles in eight, so eight
cycles of waiting find such a cycle, and they lengthen the visit bound by
only eight cycles. The period counter's upper bits show how long the visit
has waited, so the wait adds no flop.

A flow write that moves a flow to another slice sets its tag to the new
slice's V. A tag kept from the old slice would be compared with a V and an
era that have nothing to do with it. Its outcome would then depend on
whether a free visit had reached the flow before the move, and a tag from a
slice three eras ahead would count as ahead again after about 52,429 cycles,
long before a forced visit. The write reads the old slice from the flow
word and marks the move in the tag reset bit that it already carries down
the lane, so this adds a 2-bit compare and no flop.

Pipeline and latency
--------------------

The table follows one enqueue that carries the smallest rank of its slice,
without contention. Each row is the cycle at whose end the named register
loads, counted from the transfer cycle at ``enqN``.

===== =====================================================================
Cycle Step
===== =====================================================================
0     transfer at ``enqN``, captured in the ``enq_port`` input register
1     bank arbitration and read
2, 3  read data and the two-stage multiply
4     tag stage with forwarding, and write-back to the bank
5     the top's slice driver register, loaded through the slice crossbar
6     the slice's input register
7     the slice's decision stage: rank limits against the bucket base, window
      or bucket against the boundary, and the grant of the insert port
8     window insert, with the entry in the window head register, which
      drives the slice's ``deq`` port
9     the top's dequeue register at the south edge
10    the entry is on ``deqN``
===== =====================================================================

The entry reaches the port in cycle 10, which is the specification's limit.
Two choices cost the spare cycle that the first plan had. The slice boundary
is crossed from register to register in both directions (cycles 5 to 6 and
8 to 9), because the slice is signed off on its own with port budgets. The
insert also needs the decision stage in front of it, because the window or
bucket decision, the rank limits and the broadcast compare did not fit in one
1.25 ns cycle at the slow corner in trial synthesis. The decision stage sees
the boundary as it will be after the operation in the insert stage, so
back-to-back operations still see each other.

The virtual time of each slice is registered once in the spine on its way to
the tag stage, so a tag is computed with a V that misses the entries that
left the slice from the cycle of the flow word's read on (Iller-PIFO
interface, section Finish tag, gives the exact cycle). The slice absorbs this
by raising any rank that arrives behind its bucket base.

A refill takes three cycles from the cycle in which the window, counted with
its reads in flight, falls below the watermark (cycle 0). The limit is five.

===== =====================================================================
Cycle Step
===== =====================================================================
1     the SRAM takes the address of the bucket's head slot
2     read data registered
3     insert into the window
===== =====================================================================

Top units
---------

================= ===== ======================================================
Unit              Count Function
================= ===== ======================================================
``enq_port``      4     input register and skid buffer at the north edge,
                        kind decode
``tag_lane``      5     four enqueue lanes and the rewind lane, with the same
                        stages (read, multiply, tag, write-back)
``flow_bank``     8     wrapper of ``fakeregfile_128x64`` (two-port,
                        128 x 64) with its BIST multiplexer
``flow_xbar``     1     bank arbiter and forwarding network
``slice_xbar``    1     a 4-entry FIFO for each lane, and a round-robin
                        arbiter and driver register for each slice
``deq_port``      4     dequeue register and skid buffer at the south edge
``drop_merge``    1     a FIFO and a ready for each slice into the rewind
                        lane, and the block's ``drop`` port
``cfg_decode``    1     flow writes down a lane, slice writes to ``cfg``, the
                        copy of each slice's bucket width
``flow_init``     1     writes every flow word after reset
``jtag_tap``      1     IEEE 1149.1 TAP on ``tck``
``mbist_ctrl``    1     March C- sequencer for the eight banks, and the run
                        and status of the four slice engines
================= ===== ======================================================

The bank arbiter grants one read a bank a cycle. A rewind read and an urgent
forced scrub read go first, and the enqueue lanes share the rest in
round-robin order. Every other scrub read takes a bank only in a cycle in
which no lane wants it, so scrubbing takes at most one lane read in 8,192
cycles.

The tag stage clamps a tag with the bucket width that the slice itself
reports on ``cfg_width``, and it passes the clamp mark to the slice on
``enq_clamp``. The rewind lane skips a notice that carries the clamp mark.

Slice units
-----------

================= ======================================================
Unit              Function
================= ======================================================
``slice_in``      input registers for ``enq``, ``cfg``, ``bist`` and the
                  readies
``window``        sorted array of ``WINDOW_DEPTH`` entries in flops
                  (28, from the range 24 to 36), whose head register
                  drives ``deq``
``bucket_ctrl``   16 bucket queues, the bucket base and boundary, refill
                  and spill, SRAM arbitration with the 8-entry spill
                  buffer, tail drop, and the slice registers
``bucket_ram``    4 wrappers of ``fakeram_256x64`` (single-port,
                  256 x 64) with the BIST multiplexer
``slice_bist``    March C- engine for the four SRAMs
``deq_out``       dequeue handshake and the ``vtime`` register
``drop_out``      drop FIFO of 8 entries and the ``drop`` port
================= ======================================================

The insert compares the new rank with all window entries in parallel and
finds its place after any equal ranks. Each entry then moves by at most one
place. With an insert alone, the entries behind the new one move one place
toward the tail. With a dequeue alone, all move one place toward the head.
With both in one cycle, the entries ahead of the insertion point move toward
the head and the rest stay. Each bit of an entry therefore selects between
its two neighbours and the new entry, and an entry that does not change is
held by its clock gate. This broadcast and select across 61-bit entries is
the densest logic in the slice.

Each bucket is a queue of 64 slots. Slot s of bucket b lives in SRAM
``s mod 4`` at address ``b * 16 + s / 4``. Consecutive reads and writes of one
bucket thus move across the four SRAMs. For example, slots 0 to 3 of bucket 5
are at address 80 of SRAMs 0 to 3, and slot 4 is at address 81 of SRAM 0. An
enqueue is written at the tail of its bucket. A spill from the window goes
to the head, one slot before the current head, because it is smaller than
any entry of that bucket. A refill read wins its SRAM. A write that loses
waits in the spill buffer, and a refill of a slot that is still in the
buffer is taken from there. The refill reads a second bucket while reads
from the first are in flight only in one case: the bucket just above, in the
cycle in which the last refill of the lower bucket is taken into the insert
register. The boundary stays with the lower bucket until its last read has
been inserted.

Refills that were read but still wait for the insert port must not reach the
window ahead of a spill, because the spilled entry can be smaller than they
are, in the same bucket or in a lower one. Each spill therefore puts the
waiting refills back. Their bucket's head moves back over their slots, the
spilled entry goes in front of them, and the refill queue empties. Nothing is
lost by reading them again, because the window is full at a spill. A bucket
keeps the slots of its refills in flight until they are inserted, and a tail
write that would need one of them is dropped as at a full bucket. A refill
taken from the spill buffer gave up its write, and the slice puts that write
back into the buffer in the cycle after the spill, when no read can compete
for it.

The boundary is a lower bound on the ranks left in the lowest bucket. We
treat that bucket as a front part followed by a sorted run, count the
entries of the front part, and raise the boundary to each rank that is
refilled from the run. A bucket fed by one backlogged flow is one long run,
because a flow's tags only rise, and a new flow's small rank then overtakes
the entries still waiting in it. When a new run starts behind a bucket that
had no front part, the old run becomes the front part and stays sorted, so
its refills raise the boundary too, as far as the first rank of the new
run. A front part in any order, such as the entries that a bucket holds when
it becomes the lowest, holds the boundary down until it has been refilled,
and a smallest rank above the boundary then misses the latency limit (design
review S12). The rules are given in Iller-PIFO interface, section Window and
buckets. The run's tail and first rank, the count and the sorted flag take
48 flops, and the write-back of a refill put back by a spill 7 more. The
slice holds 3,998 flops after synthesis at a window depth of 28.

Under overload a slice drops the entry being written to a full bucket. The
spill buffer and the drop FIFO hold 8 entries each. The slice lowers its
ready at four free entries (Iller-PIFO interface, section Flow control), and
the four entries that can still arrive then leave at least one entry free.
The drop port then carries one notice a cycle, which is what the rewind lane
takes, and the rewind reads slow the lanes that share their banks.
The limits on arriving ranks and the width change are given in Iller-PIFO
interface, sections Virtual time and base, and Registers.

Clocks, resets and modes
------------------------

========= ============ ================================ ==================
Clock     Source port  Period                           Where
========= ============ ================================ ==================
``clk``   ``clk``      1.25 ns in ``func`` and          both levels
                       ``mbist``, 10 ns in ``shift``
``tck``   ``tck``      40 ns, asynchronous to ``clk``   top only (TAP)
========= ============ ================================ ==================

Setup is closed at SS, 0.63 V and 100 C, and hold at both SS and FF. The
uncertainty is 38 ps for setup and 8 ps for hold in all modes. The kit's
SRAM models have a single typical corner (0.7 V, 25 C), and timing figures
through an SRAM are therefore estimates.

``clk`` enters on the north edge at the spine. The top's clock tree drives the
spine's registers and the four slice ``clk`` pins, and it takes each slice's
insertion delay from the slice's timing view. The registers on the
two sides of a slice boundary then see the clock at nearly the same time. Each
slice builds its tree from its pin on the spine edge. ``tck`` has a small
separate tree inside the TAP.

The ports get a fixed share of the period outside the block, in both
directions, because each wire is the same length both ways. What is left
inside is the period less that share and the setup uncertainty, and it is
ample because each port is registered next to its pin.

============================ ============== ================
Ports                        Outside        Inside
============================ ============== ================
``enq*``                     560 ps         652 ps
``deq*``, ``drop*``          625 ps         587 ps
============================ ============== ================

The modes are ``func``, ``mbist`` and ``shift``, each with a separate SDC at
each level. ``mbist`` times the BIST engines at 800 MHz with the SRAM
multiplexers on the BIST side. ``shift`` holds ``scan_en`` and ``test_mode``
at 1 and runs ``clk`` at 100 MHz. ``tck`` is defined in all three. Signals
between ``tck`` and ``clk`` cross through two-flop synchronizers behind the
``sync_2ff`` wrapper, and those paths are bounded by a maximum delay of one
``clk`` period.

``rst_n`` is asserted asynchronously and released through the ``reset_sync``
wrapper at the top, and the slices get a registered copy one cycle later. The
core uses synchronous resets everywhere else, because the kit's scan flops
have no asynchronous reset. ``trst_n`` resets the TAP alone. The minimum
lengths and what each reset does alone are given in Iller-PIFO interface,
section Resets.

Scan is mux-D with the kit's scan flops. These have only an inverted output,
so each flop on a chain inverts the value it passes on, and the shift
simulation must expect a chain's output to be inverted once for each flop.
Every flop on ``clk`` is on a chain except the reset synchronizers, which
need the asynchronous reset that the kit's scan flops lack. The TAP runs on
``tck`` and stays off the chains to keep test access working while they
shift. There are 22 chains of at most 1,000 flops each, four in each slice
and six at the top, with their pins on the west edge (``scan_in[21:0]``,
``scan_out[21:0]``). The slice holds 3,998 flops, four chains of at most
1,000. The top holds 6,017 flops after the S5 change, of which 5,949 are on
its chains (at most 992 a chain) and the TAP and synchronizers are off them.
The chain count is a plan figure, and a level whose flops outgrow it gets
another chain and another pair of pins.

The slice's chains are stitched by location after global placement. The
top's are stitched again once its clock tree stands, by a walk of the tree
from the root that takes each driver's flops and subtrees nearest first, so
that neighbours on a chain share a leaf buffer wherever one drives several
of them. Stitched by location, most links of the top joined flops whose
clock paths part near the root of a tree of 330 ps, and each then carried
the derate of both branches and needed a hold buffer (run 17).

The slice's clock tree is budgeted at 180 ps of mean insertion delay at SS
with at most 25 ps of skew, on M5 wires with BUFx12-class buffers. The SRAM
clock pins hang on the register tree, each behind a buffer of its own fed
from the level above the leaf. The routed slice measures 165 ps mean and
12.3 ps of skew at SS (run 04).

The top's tree drives the four slice ``clk`` pins and the spine's registers
and is balanced against the latency that the slice's timing views give, so a
spine register sees the clock when the slice's own registers do. Its budget
at SS is therefore the slice's 180 ps plus up to 170 ps from the ``clk`` pin
across the spine to the slice pins, 350 ps of mean insertion delay at the
spine's registers, with at most 25 ps of skew among them, the tree
builder's own limit. The eight banks' clock pins hang on the register tree
as in the slice. The measured figures of each corner and mode are in the
clock report of the final layout (``make iller_pifo-final``, file
clocks.rpt), and the last whole run's are in the README.

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper. Their
test enable is driven by ``scan_en | test_mode``, which holds the gates open
during shift and capture.

A TAP instruction starts March C- on all 24 SRAMs at once (Iller-PIFO
interface, section Test access port). BIST destroys the memory contents and
the flow state, and a reset must follow it.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its cell area. Its four SRAMs take
4 x 16.72 x 42 um2 = 2,809 um2. Our estimate for 26,000 cells with scan flops
is about 3,300 um2. Utilization is counted as the standard cell and macro area
over the core less the keep-out. At 54% we need
(3,300 + 2,809) / 0.54 = 11,313 um2 outside the keep-out. The keep-out takes
6% of the outline, which makes the outline 11,313 / 0.94 = 12,035 um2. A 3:2
rectangle of that area is 89.6 x 134.4 um. The die arithmetic below uses
about 90 x 136 um, which is slightly larger (53% utilization) and so errs
toward a larger die. Its keep-out is sqrt(0.06 x 90 x 136) = 27 um square.
These figures rest on the cell area estimate. From the synthesized slice at
depth 28 the floorplan first set the outline to 89.316 x 134.460 um with a
27 um keep-out, and the placed slice filled 54.6% of it (run 02). With the
boundary and spill changes of design review S6, S7 and S8 the outline is
90.72 x 136.08 um (height over width 1.500) with a 27.54 um keep-out
(6.14%), at 55.0% placed (run 15). It is fixed at RTL freeze, and sign-off
holds both levels' outlines as goals.

Drawn in its own coordinates, the slice stands on its 90 um edge, and its long east
edge faces the spine and carries all the ports. The monitor keep-out is the
square in the north-west corner. It blocks cells and all layers up to M6,
which are all the layers that the slice routes on. The window sits against the
port edge, away from the keep-out, and the bucket controller sits behind it.
The four SRAMs stand in two columns of two at the south end of the west edge,
as far from the keep-out as they fit, which leaves about 25 um between them and
the keep-out. The SRAM pins are all on one M4 edge, and the SRAMs are
mirrored to put that edge toward the controller. The west column's pins
cross a narrow channel between the columns and continue on M5 and M6, which
pass over the SRAMs because their blockage stops at M4.

Top
~~~

``u_slice0`` (R0) and ``u_slice2`` (MX) stand west of the spine, and
``u_slice1`` (MY) and ``u_slice3`` (R180) east of it. All port edges then
face the spine, and each keep-out lands in a corner of the die. The
channels between the slices and the spine are at most 12 um wide (10.04 um
in the placed top). The spine holds the
enqueue ports and lanes at its north end, and the slice crossbar, dequeue
ports and drop port toward its south end. The eight banks stand in two
columns spread over the middle half of the spine, so that their power does
not gather under one bump, and the TAP and BIST sequencer sit at mid-height.
The columns stand against the spine's edges with their pins facing each
other (west column MY, east column R0), so that every piece of spine logic
lies between them and only the wires to the slices cross a bank. Back to
back in the middle, with their pins facing out, they forced every wire from
logic that serves both columns over a bank on M6 (run 07). Each column steps
inward until its pins lie between two M5 tracks, and the spine's M5 and M6
straps stand 8.64 um apart. No placement region holds the lanes, the
crossbar or the TAP, so the placer puts them where the pins and banks draw
them.
Signals route on M1 to M7, and M8 and M9 carry power.

================================================== =========================
Top ports                                          Edge
================================================== =========================
``enqN_*`` (264 pins)                              north, within the spine
``clk``, ``rst_n``                                 north, at the spine
``deqN_*``, ``drop_*`` (289 pins)                  south, within the spine
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,    west, at the horizontal
``scan_en``, ``test_mode``, ``scan_in``,           channel between the west
``scan_out`` (51 pins)                             slices
================================================== =========================

The pin counts are comfortable. The 266 north pins spread over the spine's
63 um on M5 and M7, which offer about 2,300 tracks there, and the slice's
230 pins spread over its 136 um port edge on M4 and M6.

The bump array fixes the die size. The site above each monitor must lie
within 5 um of its keep-out's centre. The distance between two keep-out
centres must therefore be within 10 um of a multiple of 48 um. We write w and H
for the slice's width and height, k for the keep-out's side, W for the die
width and c for the horizontal channel.

* Across the die the keep-out centres are ``W - k`` apart. A die width of
  267 um puts them 240 um (5 x 48 um) apart, with the sites on centre. The
  spine and its two channels then take ``W - 2w`` = 87 um, which is a spine
  of 63 um between 12 um channels.
* Down the die they are ``2H + c - k`` = 245 + c apart. That is within 10 um
  of 240 um only for c up to 5 um. We plan c = 4 um, which leaves each
  monitor site 4.5 um off centre and gives a die of about 267 x 276 um.

With the real slice outline the floorplan script searches the narrowest
channels that put every monitor site within 4.5 um of its keep-out's centre
(0.5 um below the limit, for the snapping of the outline to sites and rows),
and the bump map then checks the 5 um limit itself. For the slice of run 15
it gives a die of 267.57 x 276.48 um, a spine of 66.04 um between channels of
10.04 um, and a horizontal channel of 4.32 um, with each monitor site
4.46 um from its keep-out's centre. The first slice outline had given
2.58 um (run 03), but the slice of S7 fits the array only with the smaller
margin.

The margin down the die is small. The spine width absorbs any change across,
but down the die only the channel can. Since ``k^2 = 0.06 x w x H`` with
``w = 2H/3``, the keep-out's side is 0.2H, and the distance down the die is
``1.8H + c``. For c from 0 to 5 um, H may lie between about 125 and 139 um,
which allows a slice cell area between about 2,500 and 3,700 um2. The
estimate of 3,300 um2 thus has about 12% of headroom. The next multiple,
288 um, would need a channel of more than 25 um. A slice that outgrows the
range must be brought back with the window depth. We redo this
arithmetic from the real outline after the first synthesis.

The array then has 6 x 6 sites spanning 240 um each way, with the four
corner sites over the monitors. In a checkerboard two of those corners are
VDD and two are VSS, which leaves 16 sites for each core rail.

Power grid and IR drop
----------------------

Bumps lie on the 48 um array over the whole block, with VDD and VSS
alternating in a checkerboard. The site over each monitor feeds the monitor,
and the core straps stop short of it. The top runs M9 and M8 straps from the
bumps and M7 straps down onto the slices' M6 supply pins, with M1 to M7 over
the spine. The slice grid has M1 rails and M5 and M6 straps, and its M6
straps are its supply pins. The project writes the bump map (site, net and
coordinates) as a hand-off view, and sign-off reads the grid's sources from
it.

The M9 and M8 straps are 1.6 um wide in VDD and VSS pairs at a 12 um pitch,
with one pair near each bump column and row. We take a landing pad of 16 um
on M9 under each bump. Sign-off feeds each rail at points 2 um apart where
such a pad covers one of the rail's M9 straps. How many straps a pad covers
depends on where the pairs fall against the bump columns. On the die of run
11 every pad covers two straps of its rail, which gives 288 points for each
rail. The monitor sites feed no
points. ``make bump-sources`` writes the points from the floorplan's bump map
and straps into the sign-off configuration, and the top's sign-off target
first checks that the committed points still match the floorplan. A smaller
pad gives fewer points and a higher drop. ``make signoff`` also reports the
worst drop in each 48 um bump cell from the sign-off run's pin voltages
(build/signoff/ir_cells.txt).

The specification allows a static drop of 3% on each rail at 1.25 times the
power of the peak workload. Static drop scales with current, and at the
workload's power the limit is 3% / 1.25 = 2.4%. The drops of the two
levels add, and we give 1.9% to the top (bumps to slice pins) and 0.5% to the
slice (pins to cells). The peak workload is the testbench run in which all
four slices enqueue and dequeue every cycle with random ranks while spill and
refill run together, and the grid is sized to its activity.

SRAMs are counted at 2.5 mW each at full rate. The kit's fake SRAM Liberty
also charges 1.345 pJ on each edge of each clock pin, which is about 2.2 mW a
clock pin at 800 MHz and would count a second time. Sign-off therefore reads a
run-time copy of each SRAM's Liberty with that clock energy removed.

Our estimate of the peak power is about 150 mW, of which 60 mW is the 24
SRAMs. Over a die of 0.074 mm2 that averages about 2 W/mm2. Each slice's SRAM
block puts 10 mW on 2,809 um2, which is 3.6 W/mm2, and it lies next to a site
lost to a monitor. The mesh is therefore sized against the worst 48 um cell,
the one that holds that SRAM block, and not against the average. This needs a
dense M8 and M9 mesh. Inside the slice, the window has the highest
switching density, and the slice's M5 and M6 straps are sized against the
window region rather than the slice average.

Cell budgets
------------

The customer's estimate was 26,000 cells a slice and 18,000 at the top,
about 122,000 placed cells in all. The table gives what the layouts hold,
counted by the step that put each cell in (``make cell-classes``), at
placement and in the final layout of the release run.

================================== ========== ========== ========== ==========
Cells                              Slice,     Slice,     Top,       Top,
                                   placed     final      placed     final
================================== ========== ========== ========== ==========
Synthesized logic and registers    19,260     18,804     26,295     25,977
Clock tree and macro clock buffers \-         162        \-         474
Hold buffers                       \-         1,390      \-         1,481
Slew, load and wire length repair  1          1          58         35
Setup repair                       1,187      1,579      2,934      3,188
Port buffers                       227        227        516        516
Scan enable and test enable trees  274        274        272        272
Total                              20,949     22,437     30,075     31,943
================================== ========== ========== ========== ==========

The block holds 4 x 22,437 + 31,943 = 121,691 placed cells and 24 SRAMs,
four ``fakeram_256x64`` in each slice and eight ``fakeregfile_128x64`` at the
top. The top's own logic is larger than estimated (26,000 synthesized cells
against 18,000), mostly in the five tag lanes' multipliers and 42-bit tag
arithmetic, and the slice is smaller (19,318 against 26,000).

The window depth is the size lever, and it does not change the throughput.
The plan set 32 and accepted 24 to 36 after trial synthesis. The slice was
synthesized at both 28 and 32 from the same RTL. With the ratio of placed
to synthesized cells that the slice shows at 28 (1.16), the depths give:

============= ============== ============== ============= ==============
Window depth  Synthesized    Registers      Slice, placed Block, placed
============= ============== ============== ============= ==============
28 (built)    19,318         3,998          22,437        121,691
32            20,501         4,262          about 23,810  about 127,200
============= ============== ============== ============= ==============

We keep 28, which puts the block at the planned 122,000 cells. Each four
entries of the window cost about 1,400 placed cells a slice, 5,500 in the
block.

The 122,000 is an estimate, so the project's check holds the placed count
over all levels in a band around it rather than at a floor. The band's width
comes from how far synthesis settings alone move the count, with the RTL
unchanged. ``make synth-spread`` synthesizes both levels again with one
setting changed at a time and counts the block as four slices and the top
(run 22, at the release RTL):

================= ========== ========== =========== ========
Setting           Slice      Top        Block       Move
================= ========== ========== =========== ========
Release           19,314     25,969     103,225     \-
Seed 1            19,465     25,991     103,851     +0.61%
Seed 2            19,445     26,107     103,887     +0.64%
Seed 3            19,522     25,963     104,051     +0.80%
Low effort        19,946     26,101     105,885     +2.58%
High effort       18,627     25,451     99,959      -3.16%
Area goal         19,314     25,923     103,179     -0.04%
LVT cells only    19,604     26,332     104,748     +1.48%
Registers merged  20,100     25,695     106,095     +2.78%
================= ========== ========== =========== ========

The largest move is 3.16%, so the band is 3.2% either side of the estimate,
118,096 to 125,904 placed cells. The check also requires four slices at the
top. The release layouts hold 121,691, 0.3% under the estimate.

SLVT cells may make up at most 28% of the placed cells, to fit the switch's
leakage budget. LVT is unrestricted. SLVT cells are used only on paths
whose timing needs them. The share is counted at each
level, which also bounds the block's share.

The 1 GHz speed grade
---------------------

The block also comes in a faster grade, ``clk`` at 1.0 ns and 4.0 G
packets/s, so that a chip can take either grade into the same place. Both
grades build the same RTL into the same footprint: the slice and top
outlines, the monitor keep-outs, every pin, the macro places and the bump map
are the 800 MHz grade's. The grade's levels are ``pifo_slice_1ghz`` and
``iller_pifo_1ghz``, with their own sign-off configurations, constraints,
settings and build folders, and the cells inside them keep the names
``pifo_slice`` and ``iller_pifo``. Each grade's period and spine budget stand
once, in its file under constraints/grades/, which every SDC of the grade
sources and the flow reads through those SDCs.

Timing budgets
~~~~~~~~~~~~~~

The neighbours' wires do not get faster, so the ports keep their outside
shares in ps and the inside shrinks by the 250 ps of the period.

============================ ============== ================ ================
Ports                        Outside        Inside, 800 MHz  Inside, 1 GHz
============================ ============== ================ ================
``enq*``                     560 ps         652 ps           402 ps
``deq*``, ``drop*``          625 ps         587 ps           337 ps
============================ ============== ================ ================

Every port is registered next to its pin, and these paths are a buffer and a
register or a few gates. At placement they used at most 274 ps of the 402 ps
and 265 ps of the 337 ps (run 25), and the rest is held for the tree's skew
at the port registers, which the budgets count from the mean arrival.

A path across the slice boundary has 962 ps after the uncertainty. The slice
keeps 252 ps inside, as at 800 MHz: its view gave 175 ps from the clock pin
to ``deq_valid`` and 57 ps of setup at ``cfg_value`` at placement (run 25).
The top gets 710 ps. Its side of these paths had 355 ps (out of the slices)
and 439 ps (into them) to spare, so we did not move the split. The spine
budget is therefore 710 ps on every slice port at 1 GHz, against 960 ps at
800 MHz.

Synthesis and Vt
~~~~~~~~~~~~~~~~

At 1.0 ns the placed slice missed by 26 ps on the ripple adder of
``base_next``, which synthesis had estimated to meet the clock by 1 ps. Its
estimate leaves out the placed wires and the tree's skew, and it stops
improving a path that meets. The grade's synthesis therefore aims at 88 ps of
setup uncertainty, 50 ps past the specification's 38 ps, and builds at high
effort. The slice then placed at +25 ps with fewer cells than before (run
26). No RTL change was needed.

Synthesis maps to LVT and SLVT and picks SLVT where a path needs it, and the
flow's repair may swap cells to SLVT on failing paths. No path gets a Vt by
hand. The share stays far under the 28% limit at both levels (5% in the
slice and 18% at the top after routing, run 26).

Clock trees
~~~~~~~~~~~

The trees are built as at 800 MHz, with BUFx12-class buffers on M5 wires
and at most 25 ps of skew at each level. The period does not change the
tree, so the budgets stay: about 180 ps of mean insertion in the slice and
350 ps at the spine's registers at SS. The routed 1 GHz layouts measure
179 ps in the slice and 319 ps at the top, with 13 and 20 ps of skew (run
26). We use no useful skew. Both levels closed without it, and a register
clocked late at a slice boundary or a port would take its delay out of the
budgets that count from the mean arrival.

Footprint
~~~~~~~~~

The slice's floorplan takes the 800 MHz outline as given, and the top's
outline, slice places, banks, keep-outs and bump map follow from it as at
800 MHz. The pin placer follows the netlist, and from the 1 GHz netlist it
put 210 of the slice's 232 pins elsewhere. ``make grade-pins`` therefore
writes the 800 MHz slice floorplan's pin shapes into ``pins.txt`` beside the
grade's settings, and the grade's floorplan places every pin at exactly that
shape. The top's pins moved in the same way when its RTL changed in release
1.6 (455 of 608, run 38), so both grades place them from
flow/iller_pifo/pins.txt, the shapes of release 1.4. ``make
footprint-check`` holds both levels and the bump map to the 800
MHz layouts. The slice's utilization is reported, not held to 54%.

Power
~~~~~

Each SRAM is counted at 3.125 mW, the 2.5 mW at full rate at 800 MHz scaled
with the access rate, and the workload runs at 1.0 ns. The grid, the bumps and
the IR shares are the 800 MHz grade's (0.5% in the slice and 1.9% at the
top).

SRAM test bypass
----------------

Release 1.5 adds a test-mode path around every SRAM and bank. In release
1.4 the logic between an SRAM's read data and the flops behind it only ever
sees the array's output, which is unknown at a capture, so scan cannot
control it. BIST reaches the part of it that leads to its compare, and the
rest, 3,692 cells in the block, is tested by neither (Iller-PIFO integration
notes, section Logic behind the SRAMs, run 31). On the other side of the
macro, the logic that drives the address, enable and data pins ends at the
array, and no flop observes it. The bypass lets one capture reach both
sides.

The RTL in rtl/ stays at release 1.4. The change is a patch on the two
SRAM wrappers (eco/sram_bypass.patch), and the layouts get it as an ECO on
the released routed databases of both grades (below).

Function
~~~~~~~~

The bypass sits inside the wrappers, ``bucket_ram`` in the slice and
``flow_bank`` at the top, behind their BIST multiplexers. While
``test_mode`` is high, the wrapper's read data is the write data at its
macro's pins, on all 64 bits. The pins that carry no data (enables,
addresses and the bank's mask select) are folded into the low read bits by
XOR, so every input pin of the macro reaches a flop. While ``test_mode`` is
low the wrapper behaves exactly as in release 1.4. The bypass is
combinational, so in test mode the read word follows the pins within the
cycle, whereas the array returns its data a cycle after the address.

The select is ``test_mode`` alone, the block's and the slice's existing
input, which is constant in every mode (0 in func and mbist, 1 in shift
and capture). It does not look at ``bist_active``. A select that also
dropped while ``bist_active`` was set let the arrays' unknown output back
into every capture that loaded a BIST engine's active flop with 1 (design
review B1). With ``test_mode`` alone, such a capture reads back the BIST
engine's own write data and address, which the chains control like any
other value.

Fold map
~~~~~~~~

A pin is folded only into a read bit that reaches a functional flop. Bits
63 to 61 of a bucket SRAM and 63 to 56 of a bank are written as zero in
function and feed only the BIST compare, so a pin folded there would be
seen only through the compare's OR tree, and only in patterns that load
``bist_active`` with 1 (design review B2). Those bits get no XOR, but they
keep their multiplexer, so the compare is controlled by scan as well.

Bucket SRAM (``fakeram_256x64`` in ``bucket_ram``), 10 XOR gates:

================= =============== =========================================
Pin               Read bits       Read bit while ``test_mode`` is high
================= =============== =========================================
``ce_in``         0               ``wd_in[0] ^ ce_in``
``we_in``         1               ``wd_in[1] ^ we_in``
``addr_in[7:0]``  9:2             ``wd_in[2+i] ^ addr_in[i]``
\-                63:10           ``wd_in`` of the same bit
================= =============== =========================================

Flow bank (``fakeregfile_128x64`` in ``flow_bank``), 17 XOR gates:

================= =============== =========================================
Pin               Read bits       Read bit while ``test_mode`` is high
================= =============== =========================================
``wen_in``        0               ``wdata_in[0] ^ wen_in``
``waddr_in[6:0]`` 7:1             ``wdata_in[1+i] ^ waddr_in[i]``
``ren_in``        8               ``wdata_in[8] ^ ren_in``
``raddr_in[6:0]`` 15:9            ``wdata_in[9+i] ^ raddr_in[i]``
mask select       16              ``wdata_in[16] ^ wmask_in[32]``
\-                63:17           ``wdata_in`` of the same bit
================= =============== =========================================

The bank's write mask carries one signal, ``bist_active || !write_tag_only``,
on ``wmask_in[45:32]`` and ties the other bits high, so folding one bit of
it covers the mask. The clock pins are not folded.

Capture and BIST
~~~~~~~~~~~~~~~~

In a capture, the read-side logic and the BIST compares are controlled
through the write data, which the chains' flops drive whatever they load
into ``bist_active``. The write-side logic, that is the BIST multiplexer
and the drivers of the address, enable and data pins, is observed in the
same capture through the read bits. No captured value depends on the
arrays, which are not read in test mode, so the capture check needs no SRAM
mask. The interface, section Scan test, gives the read word as the
testbench sees it.

BIST must run with ``test_mode`` low. With it high, each compare reads the
engine's own write data and address folded as above, in place of the
arrays. The March C- engines drive the complement of the expected value as
write data in every element that reads, and the address lands in bits 9:2
or 15:1, so the compare sees a mismatch from the first read on, and the run
reports a failure whatever the arrays hold. ``make bist-test-mode`` shows
it on the patched RTL, with ``test_mode`` forced high while BIST runs
(run 36).

Size
~~~~

Every read bit gets a two-input multiplexer. The kit has no multiplexer
cell, so each is an AO22 driven by ``test_mode`` and its inverse. A bucket
SRAM adds 64 AO22 and 10 XOR2 cells, and a bank 64 AO22 and 17 XOR2 cells.
At the top, a read bit whose path has little slack gets a copy of its
multiplexer beside each group of its loads instead of one at the bank
(see Timing), with a tap buffer at the write pin that feeds the copies.
The select and its inverse come from one buffer and one inverter for every
16 multiplexers, under a root buffer for each SRAM, and one buffer beside
the driver of ``test_mode``'s net feeds the roots. The counts below are
those of the ECO'd layouts (run 36).

============================= ========= ============ ============
Added cells                   Slice     Top, 800 MHz Top, 1 GHz
============================= ========= ============ ============
AO22 at the SRAM's edge       256       433          398
AO22 copies beside the loads  \-        245          361
Tap buffers                   \-        79           110
XOR2 folds                    40        136          136
Select buffers and inverters  37        137          137
Total                         333       1,030        1,142
============================= ========= ============ ============

No flop is added, so the chains keep their flops and order, and the clock
trees keep their sinks. At 800 MHz the block grows from 121,691 placed cells
to 124,053, inside the band of 118,096 to 125,904 (section Cell budgets).
The 1 GHz block, whose count is reported and not held to the band, grows to
126,287.

Timing
~~~~~~

In func and mbist ``test_mode`` is a case-analysis constant 0, as the
clock gates already need, so only the read path through the multiplexer's
array input is timed. That path is what needs care. The kit's SRAM views
give read data at a flat 218 ps for any load, so each macro drives its read
net, wire and loads included, at no cell cost in release 1.4. A multiplexer
at the macro becomes the driver of that wire. A bank's read bit has up to
seven loads spread across the spine, and an AO22 there takes up to about
90 ps at the slow corner, with a slow edge into the next gate (run 35).
The XOR gates load the address and enable nets, which end some of the
tightest paths of both levels (a lane's admission to a bank's read address
at 1 GHz, the slice's count to ``ce_in``), so each XOR is placed beside the
pin that it folds.

The ECO places each multiplexer by the slack that its read bit had in
release 1.4, which the ECO script reads from the released database before
it edits anything:

* A bit with 150 ps or more gets its AO22 at the macro's edge, beside the
  write pin, so that the write net gains no wire. The AO22 then drives the
  read wire, which costs the bit up to about 125 ps.
* A bit with less gets an AO22 beside each group of its loads within 5 um
  (AO22x2 where a group has three loads or more), and the macro keeps the
  long wire at no cost. The copies take their bypass data from a tap
  buffer at the write pin, again so that the write net gains no wire. This
  costs about 35 ps, the AO22's own delay.

Only the tops have bits under 150 ps (79 at 800 MHz and 114 at 1 GHz), and
at 1 GHz the banks' inverse-weight bits into the lanes' multipliers had
about 30 ps, less than an AO22's delay. The ECO script closes what is left
after routing by swapping the cells of each path under 10 ps to SLVT, the
path's scan flops included. The SLVT twin has the same footprint and pins,
so no route changes. Cells that drive a clock net are never swapped, to
keep the clock tree as released. No limit is eased and no lane logic is
rebuilt. The slack of every read path and every SRAM-input path of both
grades is tabled before and after the ECO from sign-off's parasitics
(``make sram-bypass-paths``, run 36).

In shift ``test_mode`` is 1, and the bypass paths, from the chain flops
through the write-side logic, the XOR, the multiplexer and the read-side
logic to the capturing flops, are timed at the 10 ns shift clock. They are
live only in shift and capture. Paths through the macros remain estimates,
since their views are typical only.

Making the ECO
~~~~~~~~~~~~~~

The released RTL and scripts stay as they are, and make still rebuilds
release 1.4. ``make sram-bypass-rtl`` applies the patch to a copy of the RTL
under build/sram_bypass/rtl. It adds ``test_mode`` to both wrappers and
connects it in ``pifo_slice`` and ``iller_pifo``.

An ECO script (flow/sram_bypass.tcl, ``make sram-bypass``) runs on each
grade's routed slice, and then on its routed top with the ECO'd slice's
views in place. It finds each macro, its read nets and its input pins by
query on instance and pin names, inserts the multiplexers and XOR gates,
places them as described under Timing, and buffers ``test_mode`` and its
inverse. Every released cell is locked while the new cells are legalized,
so none moves. The script then reroutes the nets whose pins changed,
extracts again, makes the SLVT swaps and writes the database, DEF, netlist,
parasitics, and the slice's views. The router runs on four threads.

Each changed level gets a sign-off configuration of its own,
signoff/pifo_slice_sram_bypass.toml and signoff/iller_pifo_sram_bypass.toml,
with their ``_1ghz`` twins. Each includes its level's locked limits
unchanged, holds a ``[frozen]`` table against the released database, and
sets goals of its own on the size of the ECO. Its design is the patched
RTL. The top's configurations read the ECO'd slice.

Tests
~~~~~

* The scan capture check runs on the ECO'd netlists of both levels against
  the patched RTL, with no SRAM mask left. The flops that release 1.4
  masked (248 in the slices and 687 at the top) are compared in every
  pattern.
* Two bad inputs on an ECO'd netlist must fail that check: one wrapper's
  bypass select tied low, which brings the array's unknown output back,
  and one folded pin's XOR removed, which loses that pin's value.
* The SRAM read-logic trace counts both sides of each SRAM, the cells after
  its read data and those that drive its pins. It counts a flop as an
  observer only where the bypass can be on at the same time.
* The bench's runs, BIST included, pass on the ECO'd netlists with
  ``test_mode`` low.
* Sign-off timing of the four configurations at both corners, flat timing
  of each grade's ECO'd levels, and the before-and-after table of the read
  and SRAM-input paths.

Targets measured by the project
-------------------------------

Sign-off checks timing, the grid and the layout. The project measures the
following targets with its scripts and testbench. The floorplan check runs
in CI on the placed design and the flow's settings.

==================== ===================================== ====================
Item                 Target                                Measured by
==================== ===================================== ====================
Placed cells         118,096 to 125,904 in all, the band   placement report
                     around the estimate (22,437 a slice
                     and 31,943 at the top, as built)
SLVT share           at most 28% of cells at each level    placement report
Slice outline        3:2 on its short edge, 54%            floorplan check
                     utilization
Keep-out             square of 6% of the outline in the    floorplan check
                     north-west corner, cells and M1 to
                     M6 blocked
Pin edges            slice ports on the spine edge, top    floorplan check
                     ports as in the table of top ports
Routing layers       slice M1 to M6, top signals M1 to M7  floorplan check
SRAM orientation     pins facing the bucket controller     floorplan check
Monitor bump sites   within 5 um of the keep-out centre    bump map against the
                                                           placed top
Scan chains          22 chains, at most 1,000 flops each   floorplan check and
                                                           shift simulation
Reset                no control output unknown after       four-state
                     reset                                 simulation
Clock skew and       reported at each level and mode       clock tree report
insertion delay
Flat timing          setup and hold met across the         flat timing run
                     hierarchy
Enqueue latency      on ``deq`` within 10 cycles           testbench assertion
                                                           and ``make
                                                           review-check``
Refill latency       inserted within 5 cycles              testbench assertion
BIST on the final    every bench run, BIST included,       own check of both
netlists             passes on both routed netlists        netlists
                     together
==================== ===================================== ====================

RTL freeze is declared once every high-severity row of the design review is
closed. It was first declared at commit a802cd1 (run 15). Design review S5,
then a known limitation, was found to be a functional fault, and its fix and
the rows S14 to S17 of that fix's review changed the spine's RTL (last RTL
change 3ca87e3). The freeze moved with them to the release commit, whose
layouts the release run signs off. S12, of medium severity, stays open as a
known limitation and fails ``make review-check``. A later change to the RTL
needs a reason from a report, a review or a failing test, and moves the
freeze commit again.

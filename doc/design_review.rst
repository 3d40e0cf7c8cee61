Iller-PIFO design review
========================

The plan was reviewed before any design work. The reviewers had no part in
writing it and were given only the customer requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only the faults that they could show with a failing case. The plan
was then fixed. Rows R1 to R11 are the findings of that review, rows S1 to
S5 come from a second reading of the fixed plan, rows S6 and S7 were
found by the testbench, rows S8 to S11 come from a review of the S6
rules, worked from the requirements, the plan and the interface alone, row
S12 was found while the S8 fix was worked out, and row S13 comes from a
review of that fix, worked in the same way. Row S5 was taken up again after
RTL freeze, when its known limitation was found to be a functional fault,
and rows S14 to S17 come from a review of its fix, worked from the
requirements, the plan, the interface and the RTL in simulation. A later
change to the architecture is reviewed in the same way.

Each fix is now part of the Iller-PIFO plan or the Iller-PIFO interface,
which give its figures and rules. Each case is covered by a directed test or
a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - With G = 12 and 30 entries in bucket 0, a new flow's packet gets
       F = 1,004, the smallest rank in the slice. Because the boundary was the
       lower edge of bucket 0, the packet joined the back of that bucket and
       reached ``deq`` about 50 cycles later.
     - high
     - An enqueue below the boundary of the lowest nonempty bucket is
       inserted into the window, which spills its largest entry when full.
       S1 later changed where the boundary lies.
     - bench run ``test=review``: directed test: smallest rank while the lowest bucket holds entries,
       on ``deq`` within 10 cycles
   * - R2
     - While slice 2 dequeues in each cycle, the spine's copy of V is 3 to
       4 cycles old. An idle flow gets F = 10,016 while the slice's V is
       11,200. Measured from V, the rank looked 2^20 - 1,184 ahead. It went
       to the last bucket, left last and then pulled V nearly 2^20
       forward. An entry left behind by an inversion in a bucket did the
       same.
     - high
     - Ranks are compared as offsets from the bucket base, which trails
       every queued rank, and a rank behind the base is raised to the base
       when it arrives from ``enq`` or from a refill. V only moves forward,
       and the base follows V's bucket once the buckets below are empty.
     - bench run ``test=review``: directed test: idle flow tagged with a stale V during back-to-back
       dequeues. Random traffic against the reference model, with the order
       bound checked at each dequeue.
   * - R3
     - Bucket 1 holds only rank 1,100. Its refill read empties it, the
       boundary jumps to bucket 6, and enqueues from 3,000 up take the
       insert port in each cycle. The dequeue then takes 3,000 while 1,100
       still waits, an inversion of more than one bucket width.
     - high
     - A bucket counts as nonempty, for the boundary and for the base,
       until every refill read from it has been inserted.
     - bench run ``test=review``: directed test of this case, and the random order check of R2
   * - R4
     - A flow write for flow 12 (new inverse weight and slice) enters in
       cycle 0 and a packet of flow 12 in cycle 1. Because only the
       tag was forwarded, the packet read the old word, was costed with the old
       weight and sent to the old slice. Its write-back in cycle 5 then
       restored the old weight and slice for good.
     - high
     - No read of a flow is granted while a flow write to it is in flight,
       until the write is visible at the read port. A flow write takes the
       last tag by forwarding unless it resets it.
     - bench run ``test=flow_write``: directed test: flow write, then a packet of that flow in the next
       cycle on the same lane and on another lane, with a rewind of the
       flow in the same window
   * - R5
     - Egress holds ``deq0_ready`` and ``deq1_ready`` low while ingress keeps
       sending, and both slices drop an entry a cycle. The top rewinds and
       reports one notice a cycle, and the drop FIFOs fill in about 10
       cycles. Only a full spill buffer lowered ``enq_ready``, which stayed
       high, and one notice in two was lost with its handle and its rewind.
     - high
     - ``drop_merge`` gives each slice a ready. The spill buffer and the
       drop FIFO hold 8 entries each, and the slice lowers ``enq_ready``
       while either has four or fewer free, which covers the four entries
       still crossing the registered boundary.
     - bench run ``test=overload``: overload test with two and with four slices dropping. Each accepted
       handle leaves once, on ``deq`` or on ``drop``, and each drop that is
       not clamped rewinds its flow.
   * - R6
     - With G = 10 the last bucket took all ranks up to V + 491,520. A
       packet at 23,994 sat there. When the base moved up one bucket, the
       old bucket 15 became bucket 14 (15,360 to 16,383) with 23,994 still
       in it, which then left ahead of smaller packets in the new bucket 15,
       an inversion of 7,494.
     - high
     - The tag stage clamps F to V + 15 x 2^G - 1 with the slice's G, and
       the base moves straight to V's bucket. No rank then lies past the
       last bucket. G changes only while the slice is empty. S3 completes this
       fix.
     - bench run ``test=review``: directed test: a heavy flow at the clamp while the base slides, with
       the order check on
   * - R7
     - A flow that is idle while V moves about 2^31 sees its old last tag as
       just ahead of V, and the clamp holds its next burst about 2^19 too
       late. At a cost near 2^18 a packet, V moves that far in about 8,200
       packets.
     - medium
     - A last tag more than 2^19 ahead of V counts as behind it. The rewind
       lane scrubs flow words in its free cycles and raises a tag that has
       fallen behind V to V.
     - bench run ``test=idle_flow``: directed test: one flow idle while another moves V by more than 2^31
       (about 8,200 packets of maximum cost), then the idle flow's tag
       checked against the model
   * - R8
     - Each slice's four SRAMs (10 mW on 2,809 um2, 3.6 W/mm2) sit at the
       die edge beside the bump site lost to its monitor, and the eight
       banks were packed in the middle third of the spine. The fake SRAM
       Liberty also charges 1.345 pJ on each clock edge, about 2.2 mW a
       clock pin on top of the 2.5 mW that the specification counts. A grid
       sized for the average 2 W/mm2 misses the top's 1.9% share in these
       cells.
     - high
     - The mesh is sized against the worst 48 um cell, the SRAM block
       beside a monitor site. The banks are spread in two columns over the
       middle half of the spine, and the slice SRAMs sit at the end of the
       west edge away from the keep-out. Sign-off reads a run-time copy of
       each SRAM Liberty without its clock energy and counts 2.5 mW a macro.
     - IR run at the top with the real bump sources and the monitor sites
       left out, reporting the worst cell
   * - R9
     - At a die width of 245 um the keep-out centres are 218 um apart, and
       no two sites of a 48 um array are (192 or 240 um). Each monitor
       site lands 11 to 13 um off centre, on the keep-out's edge. Down the
       die, 2 x 136 + 12 - 27 = 257 um leaves each site 8.5 um off.
     - medium
     - Each monitor site lies within 5 um of its keep-out's centre. The die
       is about 267 um wide, with a spine of about 63 um between 12 um
       channels, and the horizontal channel is at most about 5 um.
     - script that reads the bump map and the placed top and reports each
       monitor site's offset
   * - R10
     - The latency table listed the cycle at whose end each register loads,
       so the top's dequeue register loaded at the end of cycle 9 and the
       entry reached ``deq`` in cycle 10, at the limit with nothing to
       spare.
     - medium
     - The lane FIFO is bypassed when it is empty, and the window head
       register drives the slice's ``deq`` port. Registering the slice
       boundary on both sides and the decision stage before the insert take
       the spare cycle back, so the entry is on ``deq`` in cycle 10, at the
       limit. The assertion below holds every such entry to it.
     - bench run ``test=review``: testbench assertion on each smallest-rank enqueue without
       contention, and the same for the refill bound
   * - R11
     - The top holds about 4,400 to 4,600 flops (input and skid registers
       520, lane FIFOs 992, slice drivers 244, dequeue registers 488, drop
       path 361, virtual time copies 128, lanes about 1,400, and the rest),
       more than four chains of 1,000 can hold.
     - medium
     - The top has six chains, which makes 22 in all. The built top held
       6,322 flops at first, more than six chains take; the lanes were
       trimmed to 5,670 flops on chains (run 03).
     - scan shift simulation through every chain, and the chain lengths in
       the floorplan check
   * - S1
     - One flow with a cost of 64 a packet feeds an empty slice with G = 12,
       base 0 and watermark 16. P1 to P32 fill the window while egress is
       idle, and P33 (rank 2,112) spills to bucket 0. Egress then takes one
       entry a cycle while the flow keeps sending. The boundary was the upper
       edge of bucket 0 (4,096), and P34 (rank 2,176) and the packets after it
       went into the window, which stayed above 16 entries. They left while
       P33 waited in the bucket, and the flow's packets left out of order.
     - high
     - The boundary is the smallest rank written to the lowest nonempty
       bucket since that bucket was last empty, here 2,112. A spilled entry
       goes to the head of its bucket. P34 then goes to the tail of bucket
       0, behind P33.
     - bench run ``test=window``: directed test: one flow at a fixed cost that fills the window and
       spills while the slice dequeues in each cycle, with per-flow order
       checked
   * - S2
     - With G = 10 a flow's last tag is V + 13,000, and a packet of cost
       4,000 is clamped at V + 15,359 and adds only 2,359. When that
       packet is dropped, the rewind takes off the full 4,000 and leaves the
       tag at V + 11,359, below where it stood before the packet.
     - high
     - The clamp mark travels with the entry (bit 60 of the SRAM word) and
       returns with the drop notice, and the rewind lane skips a clamped
       packet.
     - bench run ``test=overload``: directed test: a clamped packet dropped at a full bucket, with the
       flow's tag checked against the model
   * - S3
     - After a bucket width write that the slice rejected because it held
       entries, the top's copy of G could differ from the slice's G. With
       a copy of 12 against a slice at 10, tags were clamped at
       V + 61,439, far past the slice's last bucket. After an accepted
       write, a lane could still hold an entry clamped with the old width.
     - high
     - The top closes the ``enq`` ports and drains the lanes before a slice
       write. The slice answers accept or reject, and the tag stage clamps
       with the width that the slice reports. The slice also lowers any
       arriving rank beyond its last bucket and marks it clamped. Since the
       ready is registered, each port still takes a descriptor in the cycle
       after the write's transfer. It reached its port head after the write
       was sent and was tagged with the old width, then queued clamped by
       the slice with its whole cost in the flow's last tag (run 38). The
       lanes now take no request while a write waits for its answer, and
       writes are sent in the order of their transfers.
     - bench run ``test=config``: directed test: a rejected width write while the slice holds
       entries, then traffic at the clamp, and an accepted width write in
       mid-traffic; a width write beside a packet of another pipe in the
       write's cycle and in the next, and two width writes of consecutive
       cycles on two pipes, alone and behind a packet in flight
   * - S4
     - With watermark 4, the controller read the last entry of bucket 1
       and in the next cycle started reading bucket 2. An enqueue then
       wrote a new entry to bucket 1. The bucket 2 entry reached the window
       and could be dequeued before the new bucket 1 entry was read.
       Entries of different buckets then left out of order.
     - high
     - The boundary stays with the lower bucket until its last read has
       been inserted, and an enqueue decided meanwhile never goes to that
       bucket. Reads of the next bucket may start while the last reads of
       the lower one are in flight, because a pause at every bucket change
       cost 3 to 4% of the dequeues in the peak workload.
     - bench run ``test=window``: directed test: watermark 4, a refill that empties the lowest bucket
       while an enqueue writes to it
   * - S5
     - Scrub reads had the first place at the bank arbiter and took one
       read in eight from each bank. With each lane held to one bank, the
       block then scheduled 3.5 packets a cycle instead of 4. The first fix
       gave scrub reads only the cycles in which no lane wants a bank, and
       its single pointer waited on a busy bank. V moves up to 245,759 per
       dequeue, so a 32-bit tag left unvisited for 17,476 cycles (21.8 us)
       aliases as ahead of V. One lane that reads one bank in every cycle
       for that long, a single heavy flow, stopped every scrub, and an idle
       flow's next packet was tagged up to 15 * 2^G late.
     - medium
     - Tags and V are 42 bits (a 10-bit era of each slice's V in the top),
       so an unvisited word is safe for 17,895,767 cycles. Free visits move
       on when their bank is busy, and a forced visit every 8,192 cycles
       reaches every word within 8,388,624 cycles, half the safe time less
       559,259. A forced visit costs a lane whose bank is read every cycle
       at most one transfer. Fixed in the RTL after freeze (plan, section
       Tags and scrubbing).
     - bench run ``test=idle_flow`` (case ``busy_bank_idle_flow``): bank 0
       held busy for 157,733 cycles while V moves by 4,294,687,252, then
       the idle flow's rank is checked (fails on the RTL before the fix);
       bench run ``test=workload``: fixed and rotating banks at 3.2 G
       packets/s, and across two forced periods
   * - S6
     - Found by the bench. With G = 12, bucket 0 takes 20 small ranks and
       then larger ones. After the small ranks have been refilled and have
       left, a new flow's packet carries the smallest rank of the slice. It
       lay above the boundary, which was still the smallest rank written
       since the bucket was empty, so it joined the bucket's tail and
       reached ``deq`` 27 cycles after its transfer.
     - medium
     - The boundary is a lower bound on the ranks left in the lowest bucket.
       The slice follows a sorted run at that bucket's tail, counts the
       entries ahead of it, and raises the boundary to each rank refilled
       from the run, but never above an enqueue for that bucket decided in
       the same cycle. A spill, or a tail write below the run, puts the
       entries ahead of it into the front part. The packet above is now on
       ``deq`` 10 cycles after its transfer, for 27 more flops. Raising the
       boundary with each refill read had broken the order of equal ranks
       and of one flow's packets, and tracking the smallest rank still in
       each bucket would cost about 1,300 flops, more than the four scan
       chains take. Known limitation: a bucket that becomes the lowest keeps
       its smallest written rank as the boundary until the entries that it
       held then have been refilled.
     - bench run ``test=review``: this case, and the same after a tail write
       below the run. Bench run ``test=window``: a refill that raises the
       boundary while an enqueue is decided, a spill behind waiting refills,
       and random traffic near the boundary, all under the bucket
       controller's check that the boundary stays at or below every rank of
       the lowest bucket. ``make latency-check`` runs the first case alone.
   * - S7
     - Found by the bench. With G = 12 and watermark 4, bucket 0 holds a
       sorted run of one flow's packets, and refills read from it wait
       while new flows ranked below the run take the insert port in every
       cycle. The window fills, and its largest entry, a packet of that
       flow, spills to the head of bucket 0. The refills that still waited,
       in the queue or taken from the spill buffer, reached the window
       first, and the flow's packets left out of order. With the run in
       bucket 1 and the spill going to an empty bucket 0, the refills of
       bucket 1 left ahead of the smaller ranks of bucket 0.
     - high
     - A spill puts every refill still in flight back at the head of its
       bucket, behind the spilled entry, and empties the refill queue. The
       window is full at a spill, and the refills are read again once it
       falls below the watermark. A bucket keeps the slots of its refills
       in flight, and a write to it is dropped while its entries and those
       refills add up to 64. A refill that was taken from the spill buffer
       had given up its write, which goes back into the buffer in the next
       cycle. This takes 7 flops (3,977 in the slice). Holding the spill in
       the spill buffer until the refills had been inserted was not taken,
       because they would still reach the window ahead of the spilled
       entry.
     - bench run ``test=review``, its spill-order part (also run alone as
       ``test=spill_order``): a spill against the refills in
       flight at 30 timings and 3 stop times, with one flow filling the
       run, with equal ranks, with the run still being written, and into an
       empty lower bucket, checked against the order rules at ``deq0``
       (``make order-check`` runs it alone). A refill that takes its entry
       from the tail write of the same slot, made in the cycle of the read,
       is put back by a spill at 6 of 36 timings, and the order check
       counts these put-backs and fails without one.
   * - S8
     - From the review of the S6 rules. With G = 10 and a full window of
       rank 50, a spill of 100 makes bucket 0 the lowest. Twenty ranks of
       900 follow, then 200, 400 and 600, so 200 starts a run behind a
       front part of 21 entries. Once the 50s and 100 have left, a new rank
       150 is the smallest in the slice, but it is not below the boundary
       (100) and joins the tail. After the run's refill of 200 has raised
       the boundary to 200 and 200 has left, a new 300 joins the tail behind
       400 in the same way. Both reach ``deq`` well after 10 cycles.
     - high
     - A front part that was a whole run of its own is kept as sorted, and
       the first rank of the run behind it is kept as ``run_floor``. Each
       refill from a sorted front part raises the boundary to its rank or to
       ``run_floor``, whichever is lower, and a spill at or below the
       boundary keeps the front part sorted. Here the refill of the first 900
       raises the boundary to 200, and 150 goes into the window. This takes
       21 flops (3,998 in the slice). The boundary still lags a sorted part
       by one refill, which the second case needs, and a front part in any
       order is row S12.
     - ``make review-check`` (bench test ``review_open``, outside the
       sign-off runs): ranks 120, 150 and 190 behind the front part, and
       150 after a spill of 97 onto it, are on ``deq`` within 10 cycles at
       every timing at which they held the smallest rank (52 cycles before
       the fix, and again with the spill rule taken out). The second case,
       300 after 200 has left, cannot be made at the ports, because the 900s
       of the front part leave first and take V past 300. A new flow one
       refill behind a plain run met 10 cycles at 1,924 timings.
   * - S9
     - From the review of the S6 rules. Bucket 0, the lowest, holds only
       rank 700 and bucket 1 holds larger ranks. The read of 700 is in
       flight when the reads of bucket 1 start, as the interface allows, and
       two enqueues take the insert port in turn. An enqueue of rank 700
       that arrives after the queued one is decided meanwhile and, since it
       may not go to the lower bucket, goes into the window ahead of it.
       The equal ranks leave out of arrival order.
     - high
     - The interface now allows an early read only of the bucket just
       above, and only in the cycle in which the lowest bucket's last refill
       is taken into the insert register. That refill is inserted in the
       next cycle, ahead of every enqueue decided after it, so the equal
       ranks leave in order. This was already the RTL's rule.
     - ``make review-check``: two rank-700 packets of one flow around the
       change of the lowest bucket, with 0 to 5 enqueues ahead of the
       second, pass at 1,104 timings.
   * - S10
     - From the review of the S6 rules. At watermark 2, with one entry of
       bucket 5 in flight, a spill makes an empty bucket 2 the lowest. Once
       the window holds only that bucket-5 entry, the read of bucket 2
       starts, and the next dequeue takes the bucket-5 entry while bucket 2
       still holds a smaller rank. The review finds watermarks up to 7
       exposed.
     - high
     - The case as written is removed by S7, because the spill now puts the
       bucket-5 refill back. The review's other trigger, a tail write into an
       empty bucket between the lowest and a bucket whose reads have started
       early, is excluded by the early-read rule of S9, which allows an
       early read only of the bucket just above the lowest.
     - ``make review-check``: the spill into bucket 2 passes at 558
       timings and the tail write into bucket 2 at 732, at watermarks 2 to
       7.
   * - S11
     - From the review of the S6 rules. An enqueue's rank is limited against
       the bucket base in the decision stage. If a dequeue in that cycle
       moves the base past the rank (V from 1,000 to 1,100 with G = 10), the
       entry is inserted behind the new base, and its offset wraps to near
       2^20, so it sorts after every later entry.
     - high
     - The interface now says that an arriving rank is limited against the
       base as it will stand at its insert or write, and that the base does
       not move past the bucket of an entry that has been limited and is not
       yet inserted or written. This was already the RTL's rule.
     - ``make review-check``: a probe ranked 1,000 decided as the base moves
       (V to 1,100, 2,100 or 5,100) leaves in rank order at 153 timings, 36
       of them raised to the new base.
   * - S12
     - With G = 10, a full window of rank 50 and a spill of 100, bucket 0 is
       the lowest. Rank 1,100 and twenty ranks of 1,900 go to the tail of
       bucket 1. Once bucket 0 has emptied, bucket 1 is the lowest with all
       of them in a front part in any order and the boundary at 1,100. After
       1,100 has left, a new rank 1,150 is the smallest in the slice but not
       below the boundary, so it joins the tail behind the 1,900s.
     - medium
     - None in the release. What limits it is the SRAM: the smallest rank
       left in a front part in any order is not known without reading the
       bucket, and a bucket is a queue that can only be read at its head.
       Three rules that keep that rank from write time for the lowest and
       the next bucket were tried (run 21): ascending-minima lists, counts
       in sub-ranges, and the two smallest ranks with a floor. Each meets
       10 cycles in this case, and each still misses where a bucket becomes
       the lowest untracked (49 cycles) and in some random front parts. None
       fits the released slice: each adds 120 to 153 flops where its scan
       chains have room for two, and puts it at 56.0% to 56.6% utilization
       against 54% within 1.5 points. Known limitation, the one that S6
       names.
     - ``make review-check``: rank 1,150 is on ``deq`` up to 47 cycles after
       its transfer, late at 11 of the 12 timings at which it held the
       smallest rank, so the check fails. Cases S12A to S12C (run 38) sweep
       the send cycle of a new smallest rank behind a bucket that became the
       lowest: 21 and 54 cycles with 30 and 63 entries behind its smallest
       rank, tracked or not, and with a whole bucket of 63 entries ahead 74
       cycles at a watermark of 4 or more and 138 at watermark 2. Run 21 for
       the three rules.
   * - S13
     - From the review of the S8 fix. The interface said that an enqueue is
       judged against the boundary as it stands in its decision cycle, and
       that the registers change when the bucket write is made. Read so, an
       enqueue of rank 200 decided as an equal rank spills goes into the
       window and leaves first. A raise to 300 passes a tail write of 250
       decided the cycle before, so the same flow's 260 leaves first. An
       enqueue of 600 decided as bucket 0's last refill is inserted is
       written to bucket 0 after bucket 2 (from 2,500) has become the
       lowest. A bucket that becomes the lowest takes the boundary 2,500
       above a write of 2,100 decided for it in that cycle. Read broadly,
       "an enqueue decided meanwhile never goes to the lower bucket" sends
       an equal rank into the window ahead of the last refill.
     - high
     - The interface now gives the rules as the RTL builds them. An enqueue
       is decided against a spill and a change of the lowest bucket in its
       own cycle, and a raise of that cycle stops at its rank. A new run
       takes the refill inserted in its cycle into the front part. The
       registers change when a write is chosen, even if it waits in the
       spill buffer. A write chosen for the lower bucket in the cycle of its
       last insert keeps it the lowest, and the writes of that cycle count
       for a bucket that becomes the lowest. The RTL was not changed.
     - ``make review-check`` S13: the spill cycle is reached at 136 of 192
       timings, the raise against a new run at 64 of 1,024 (16 with the
       write in the spill buffer), and the last insert at 12 of 240 for
       each of 600 and 2,100, all without an order error. Each part fails on
       a copy of the bucket controller changed to the old reading. The broad
       reading is S9's test.

   * - S14
     - From the review of the S5 fix. With rotating banks (the bench picks
       each descriptor's bank in the cycle it is first offered), the first
       forced visit took bank 0 from lane 3. Lane 2's next descriptor met
       lane 3 on the same bank and won it, and the lanes fell into a phase
       in which two of them shared a slice every 9 cycles: lanes 1 and 3
       each lost 4,846 transfers in 29,700 cycles (3.55 packets a cycle) at
       6 of 8 phase offsets.
     - high
     - A forced visit first waits up to 8 cycles for a cycle in which no
       lane wants its bank, and only then goes ahead of the lanes. The bound
       on a visit grows by 8 cycles.
     - a scratch run of both patterns over 8 forced periods: rotating loses
       nothing at all 8 offsets, fixed loses one transfer per visit to a
       busy bank; bench run ``test=workload`` across two forced periods
   * - S15
     - From the review of the S5 fix. A flow moved to another slice by a
       flow write with tag reset 0 kept its tag, which was then read
       against the other slice's V and era. With slice 0 at V = 1,000,000,
       slice 1 at V = 600,000 and G = 10, the next packet's rank was 600,100
       or, if a free visit had raised the tag before the move, clamped at
       615,359. A tag from a slice three eras ahead counted as ahead again
       after about 52,429 cycles.
     - medium
     - A flow write that moves a flow to another slice sets its tag to V of
       the new slice, whatever its tag reset bit.
     - bench run ``test=flow_write`` and the random runs, against the
       model's move rule
   * - S16
     - From the review of the S5 fix. A forced visit blocked by a flow write
       to its own flow also held every waiting drop notice for up to 5
       cycles, where the interface said one.
     - low
     - Notices load while a forced visit waits for its bank. An urgent
       visit delays them by at most 5 cycles, which the interface now
       states.
     - scratch stress run (18,300 drops, 72 visits): visits read at most 13
       cycles after falling due, notices held at most 5
   * - S17
     - From the review of the S5 fix. With fixed banks each forced visit of
       a flow in a busy bank costs that lane one transfer, so the block
       schedules at worst 4 - 1/8,192 packets a cycle, 3.1999 G packets/s.
     - low
     - Stated in the interface, section Throughput and latency. A lane that
       reads one bank in every cycle leaves the visit no other cycle.
     - bench run ``test=workload`` across two forced periods

The same review found four rules of the interface that two readers could
build differently: the cycle in which each boundary rule acts (decision or
SRAM write), whether a spill counts as a write for the smallest rank written
to a bucket, the exact update and saturation of ``front_count``, and the plan
against the interface on reads of the next bucket while the lower bucket's
reads are in flight. The interface, section Window and buckets, now settles
each of them as the RTL builds it. The boundary registers change at the end
of the cycle of the bucket write or the refill insert, and an enqueue is
judged against them in its decision cycle. A spill counts as a write.
``front_count`` is exact except for 3 added when a bucket above becomes the
lowest, and stays below 72. Only the bucket just above is read early (S9).

SRAM test bypass
----------------

The Iller-PIFO plan's section SRAM test bypass, for release 1.5, was
reviewed once before design work, and its fixes below are now part of that
section and of the Iller-PIFO interface, section Scan test. The checks in
the last column ran on the ECO'd netlists in runs 35 and 36.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The select first also dropped the bypass while ``bist_active`` was
       set. The capture patterns load the BIST engines' active flops at
       random, so in about half of the top's patterns every bank returned
       its array's unknown output. The crossbar passed the x into the
       lanes' stage-2 registers, and the BIST fail flags of the slices and
       the top still unloaded x, so the capture masks could not be removed.
     - high
     - The select is ``test_mode`` alone. A pattern that loads
       ``bist_active`` with 1 reads back the BIST engine's own write data
       and address, which are known. BIST must run with ``test_mode`` low,
       which the interface states. The integration notes of release 1.5
       must state it too.
     - scan capture on the ECO'd netlists with no SRAM mask entry, and the
       bench's ``mbist`` run on the ECO'd netlists with ``test_mode`` low
   * - B2
     - Read bits 63 to 61 of a bucket SRAM and 63 to 56 of a bank feed only
       the BIST compare and carry zero write data in function, which makes
       them look free for the folded pins. A pin folded there is seen only
       through the compare's OR tree, and only in patterns that load
       ``bist_active`` with 1, yet a structural trace counts it as
       observed.
     - medium
     - Control pins fold only into read bits that reach a functional flop.
       Every read bit keeps its multiplexer, so the compare is tested by
       scan as well. The SRAM read-logic trace counts an observer only where
       the bypass can be on at the same time.
     - the SRAM read-logic trace on the ECO'd netlists, counting both sides
       of each SRAM, and a capture bad input with one folded pin's XOR
       removed
   * - B3
     - The kit's SRAM views give read data at a flat 218 ps for any load,
       so each macro drives its read nets at no cell cost today. A
       multiplexer at the pin edge becomes the driver of a bank's read net
       with six loads across the spine (about 9 fF). An AO22 takes 44 to
       65 ps for that at SS (estimate from the kit's tables), where the
       1 GHz top's worst setup slack is +11.2 ps (run 30). The XOR gates
       also load address and enable nets that end some of the tightest
       paths, a lane's admission to a bank's read address at 1 GHz and the
       slice's count to ``ce_in``.
     - high at the 1 GHz top
     - Each XOR is placed beside its macro pin. A read bit with 150 ps or
       more of released slack keeps one multiplexer at the macro's edge,
       and a bit with less gets a copy beside each group of its loads, fed
       from a tap buffer at the write pin (placing every multiplexer beside
       its loads had pulled the write nets out to them, run 35). What is
       left after routing is closed by swapping the path's own cells to
       SLVT, never by an eased limit or rebuilt lane logic.
     - sign-off timing of the four ECO configurations at both corners,
       flat timing, and a before-and-after table of the read and SRAM-input
       paths

The review also checked four points and found that they hold. The read data
reaches only registers, so the bypass closes no combinational loop. No flop
is added, so the scan chains and the clock trees' sinks stay as they are.
The bypass paths are live only in shift and capture, at 10 ns. About 1,950
added cells keep the 800 MHz block inside the cell-count band of 118,096 to
125,904 placed cells.

Review of the ECO
~~~~~~~~~~~~~~~~~

The ECO'd netlists, layouts and sign-off reports of both grades were then
reviewed against the plan's section and the patch, without the project's
run records or scripts. The review proved the bypass's function at every
original load of every read bit of all four levels over the inputs of its
cone, and found no change outside the bypass but the SLVT swaps. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The slice's write-data nets were rerouted when the multiplexers'
       inputs joined them. Net ``_08947_`` to ``wd_in[31]`` of
       ``gen_ram[3]`` grew from 44.7 to 67.5 um, and its slew at the macro
       pin from 138 ps to 219.6 ps on sign-off's extraction (232.5 ps on
       the router's), against the macro's limit of 227 ps. The slice's
       write-data nets grew 30% in all, and their setup slack fell by 21 to
       31 ps.
     - medium
     - Listed, not fixed. The pin passes sign-off by 7.4 ps, and the write
       paths keep more than 160 ps. The fix would route only the new stubs
       and keep the released wires, which the router's incremental mode
       does not offer.
     - sign-off ``electrical`` of the ECO'd slices (run 36)
   * - E2
     - The address nets that gained an XOR were rerouted from scratch. Net
       ``_10748_`` to ``raddr_in[5]`` of bank 0 at 1 GHz lost its M7 run
       and grew from 23.8 to 30.9 fF, and the lane-admission path to it
       fell from 91.5 to 49.7 ps. Other address and enable pins lost 20 to
       26 ps, and the router moved 565 nets that gained no pin.
     - medium
     - Listed, not fixed, for the reason of E1. Every SRAM-input path keeps
       positive slack at both corners.
     - the SRAM pin table of run 36
   * - E3
     - The top's copies beside the loads were SLVT at both grades, though
       at 800 MHz the worst path through any copy had 80 ps.
     - low
     - Fixed: the copies are LVT, and the ECO swaps to SLVT only the cells
       of paths under 10 ps after routing.
     - the SLVT shares and swap lists of run 36
   * - E4
     - The plan's size (about 680 cells at the top, 1,950 in the block)
       and the ECO's goals no longer described the copies and tap buffers.
     - low
     - Fixed: the plan gives the built counts, and the tops' goals hold
       them to the count that the ECO derives (1,030 and 1,142). The
       slices' goal of 340 stands over their 333.
     - sign-off ``goals`` (run 36)
   * - E5
     - The 1 GHz top's margin is small: +5.5 ps where release 1.4 had
       +11.5 ps on the router's extraction, after SLVT swaps that include
       capture flops, which are clock-tree sinks. After E3's fix the ECO'd
       top reads +4.6 ps there and +1.2 ps in sign-off.
     - low
     - None needed beyond sign-off, whose ``[frozen]`` clock tree check
       compares the tree's cells and sinks.
     - sign-off ``slack`` and ``frozen`` of the ECO'd 1 GHz top (run 36)
   * - E6
     - Read bits 63 to 61 of a bucket SRAM and 63 to 56 of a bank reach
       only the BIST compare, which observes them only when
       ``bist_active``, the compare's enable and its expected value line
       up. No random capture of 512 to 4,096 patterns observed them.
     - low
     - None. A tester's pattern set must target these bits on their own.
     - listed in the integration notes
   * - E7
     - With ``test_mode`` high while shifting, the read-side logic now
       follows the chains through the bypass on every shift cycle, where
       release 1.4 held it still behind the arrays. Shift power is not
       measured.
     - low
     - Listed: shift power and its IR drop are to be estimated before
       tape-out.
     - not run

S12 attempt 3 of run 21: the two smallest ranks of two buckets and a floor raise the boundary.
Applies with patch -p1 to the release RTL, bench and interface; not shipped (run 21).

diff --git a/Makefile b/Makefile
index 7167feb..5ca9502 100644
--- a/Makefile
+++ b/Makefile
@@ -149,7 +149,7 @@ order-check:
 
 # Cases of the design review from S8 on
 # Each case sweeps the timing of its stimulus and ends with one REVIEW line
-# that gives its figure. They stay outside the sign-off runs, since S12 is a
+# that gives its figure. They stay outside the sign-off runs, since S12B is a
 # known miss of the latency limit. A case without its line did not run, so it
 # fails. S13 reads names inside the slice to count the timings that reach
 # its coincidences, so only this run defines REVIEW_REACH. A netlist has no
@@ -157,7 +157,7 @@ order-check:
 review-check:
 	$(call simulate,+test=review_open,build/checks/review_open.log,REVIEW_REACH); status=$$?; \
 	  grep -E '^REVIEW (PASS|FAIL) ' build/checks/review_open.log; \
-	  for case in S8 S9 S10 S11 S12 S13; do \
+	  for case in S8 S9 S10 S11 S12 S12A S12B S13; do \
 	    grep -qE "^REVIEW (PASS|FAIL) $$case:" build/checks/review_open.log \
 	      || { echo "REVIEW FAIL $$case: no verdict, the run ended before it"; status=1; }; \
 	  done; exit $$status
diff --git a/designs/iller_pifo.json b/designs/iller_pifo.json
index 77da9f4..5234f68 100644
--- a/designs/iller_pifo.json
+++ b/designs/iller_pifo.json
@@ -11,6 +11,7 @@
     "rtl/test/slice_bist.sv",
     "rtl/slice/bucket_ctrl.sv",
     "rtl/slice/bucket_ram.sv",
+    "rtl/slice/smallest_ranks.sv",
     "rtl/slice/deq_out.sv",
     "rtl/slice/drop_out.sv",
     "rtl/slice/pifo_slice.sv",
diff --git a/designs/pifo_slice.json b/designs/pifo_slice.json
index 79db83d..f8f835a 100644
--- a/designs/pifo_slice.json
+++ b/designs/pifo_slice.json
@@ -9,6 +9,7 @@
     "rtl/test/slice_bist.sv",
     "rtl/slice/bucket_ctrl.sv",
     "rtl/slice/bucket_ram.sv",
+    "rtl/slice/smallest_ranks.sv",
     "rtl/slice/deq_out.sv",
     "rtl/slice/drop_out.sv",
     "rtl/slice/pifo_slice.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index cef9d40..ecdf96b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -271,7 +271,8 @@ The slice keeps the boundary by seeing the lowest bucket, in the order in
 which it will be refilled, as a front part and behind it a sorted run, whose
 ranks do not fall from head to tail. The front part is sorted too when it
 was a whole run of its own, and in any order otherwise. The slice keeps five
-registers for that bucket alone.
+registers for that bucket alone, and a set of smallest ranks (below) for it
+and for one bucket above it.
 
 ================ ===== =========================================================
 Register         Bits  Content
@@ -327,6 +328,50 @@ before a raise of the same cycle, and the raise stops at its rank (below).
   boundary never lies below the lowest bucket, so an enqueue for a lower
   bucket always goes into the window.
 
+The set of smallest ranks of a bucket holds the two smallest ranks written
+to it since it was last empty, spills included, and a floor at or below
+every other rank written to it. A rank left out of a full set, or pushed out
+of it by a smaller one, becomes the floor if it is lower. A refill inserted
+from the bucket takes one entry of equal rank out of the set, if there is
+one. The least of the set and the floor is then at or below every rank still
+in the bucket. The slice keeps such a set for the lowest bucket and for the
+nearest bucket above it that was empty at a write since the lowest bucket
+took its place, and the set of the bucket above moves down when that bucket
+becomes the lowest. A bucket that becomes the lowest without a set, for
+example one that already held entries when a bucket below it took its first
+write, gets one only from its next write into an empty bucket.
+
+================= ===== =========================================================
+Register          Bits  Content
+================= ===== =========================================================
+``low_set``       63    two smallest ranks of the lowest bucket, each with a
+                        valid bit, and its floor with a valid bit
+``upper_set``     63    the same for the bucket above
+``upper_bucket``  4     bucket of ``upper_set``
+``low_tracked``   1     ``low_set`` holds every write since the bucket was empty
+``upper_tracked`` 1     the same for ``upper_set``
+``recent_rank``   20    rank of the bucket write of the last cycle
+``recent_fresh``  1     that write found its bucket empty
+================= ===== =========================================================
+
+A write reaches the set one cycle after it is chosen, so the set is not used
+in that cycle nor the next for the bucket written.
+
+* A refill insert from a front part in any order raises the boundary to the
+  least rank of the set after the insert, or the floor once the set is
+  empty, if that is higher and the lowest bucket has a set. The raise waits
+  while a write to the lowest bucket has not reached the set. It stops at
+  the rank of an enqueue for the same bucket decided in the same cycle, and
+  does not happen if that rank is below the boundary.
+
+For example, with ranks 1,100, 1,300 and 1,200 and twenty ranks of 1,900
+written in that order to bucket 1 (G = 10) above the lowest bucket 0, the set
+holds 1,100 and 1,200 and the floor is 1,300. Once bucket 0 has emptied and
+1,100 has been refilled, the boundary rises to 1,200, so a new rank 1,150
+goes into the window and leaves first. After 1,200 has left too, the
+boundary rises to the floor of 1,300 and stays there, so a new rank 1,350
+goes to the tail, even once 1,300 has left.
+
 ``front_count`` is exact except when a bucket above becomes the lowest or a
 new run starts in the cycle of a refill insert. In the first case the slice
 sets it to the entries of that bucket, plus the refills in flight, plus 3.
@@ -429,10 +474,12 @@ Latency, without contention:
   cycle (limit: ten). A smallest rank at or above the boundary joins its
   bucket and waits for the refills ahead of it, which misses the limit. Under
   the rules of section Window and buckets this happens while the lowest
-  bucket still holds a front part in any order, for example the entries
-  that it held when it became the lowest, in the cycles before the next
-  refill of a sorted part is inserted, and to a rank equal to the boundary,
-  which must stay behind the entries of equal rank.
+  bucket still holds a front part in any order and the rank is at or above
+  the floor of its set of smallest ranks, or the bucket has no set (more
+  than two smaller ranks were written to it, or it became the lowest
+  without one), in the two cycles after a write to the lowest bucket, in the
+  cycles before the next refill of a sorted part is inserted, and to a rank
+  equal to the boundary, which must stay behind the entries of equal rank.
 * A refill from the lowest nonempty bucket is inserted into the window
   within three cycles of the window (with refills in flight) falling below
   the watermark (limit: five).
diff --git a/rtl/slice/bucket_ctrl.sv b/rtl/slice/bucket_ctrl.sv
index 1ddd53b..0e705af 100644
--- a/rtl/slice/bucket_ctrl.sv
+++ b/rtl/slice/bucket_ctrl.sv
@@ -2,8 +2,9 @@
 // In the cycle after the input register, an enqueue is limited against the bucket base and sent
 // either to the window's insert register or to the tail of its bucket, judged against the
 // boundary as it will stand once the operation now in the insert stage is done. The boundary
-// rises with the refills of the sorted run at the tail of the lowest bucket, and with those of a
-// front part that was a whole run before it. Below the
+// rises with the refills of the sorted run at the tail of the lowest bucket, with those of a
+// front part that was a whole run before it, and, for a front part in any order, with the
+// smallest ranks that smallest_ranks keeps for the bucket from its writes on. Below the
 // watermark the head of the lowest nonempty bucket is read, one read a cycle. The read that
 // follows the last one of a bucket goes to the next bucket in the same cycle, and a direct
 // write into a drained bucket passes straight to the insert register, so the window gets a
@@ -872,6 +873,48 @@ module bucket_ctrl
                                     : !rank_less(option_rank[NEW], run_floor);
   assign front_rise   = floor_capped ? run_floor : rise_rank;
 
+  // A front part in any order raises the boundary to the least rank that the smallest ranks
+  // give for the rest of the bucket. The raise waits out a write to the bucket in this cycle,
+  // which the set has not seen, and stops at an enqueue for it like the others.
+  localparam int SMALLEST = 2;
+
+  logic  least_valid;
+  rank_t least_rank;
+  logic  least_ready;
+  logic  least_above;
+  logic  least_capped;
+  rank_t least_rise;
+
+  smallest_ranks #(
+    .SMALLEST (SMALLEST)
+  ) u_smallest_ranks (
+    .clk           (clk),
+    .reset_n       (reset_n),
+    .write_done    (write_done),
+    .write_rank    (write_rank),
+    .write_fresh   (!nonempty[write_bucket]),
+    .recent_valid  (recent_valid),
+    .recent_bucket (recent_bucket),
+    .refill_insert (refill_insert),
+    .insert_bucket (insert_bucket),
+    .insert_rank   (option_rank[NEW]),
+    .low_valid     (low_valid),
+    .low_bucket    (low_bucket),
+    .base_bucket   (base_bucket),
+    .empties       (empties),
+    .empty_found   (|candidate_valid),
+    .chosen_bucket (chosen_bucket),
+    .new_low       (write_done && (!low_valid || write_below)),
+    .least_valid   (least_valid),
+    .least_rank    (least_rank)
+  );
+
+  assign least_ready  = least_valid && !(direct_valid && direct_bucket == low_bucket);
+  assign least_above  = rank_less(boundary, least_rank);
+  assign least_capped = enq_valid && enq_bucket == low_bucket
+                     && arrives_below(enq_rank, behind, beyond, base_limit, least_rank);
+  assign least_rise   = !least_capped ? least_rank : below_boundary ? boundary : limited_rank;
+
   // A spill at or below the boundary goes ahead of a sorted front part and keeps it sorted
   logic spill_sorted;
 
@@ -926,6 +969,8 @@ module bucket_ctrl
           front_count <= front_count - 7'd1;
           if (front_sorted)
             boundary <= front_rise;
+          else if (least_ready && least_above)
+            boundary <= least_rise;
         end
       end
     end
@@ -1134,6 +1179,17 @@ module bucket_ctrl
               else $error("boundary %0d above refill %0d in flight", boundary, flight[i].rank);
       end
 
+      // The least rank from the smallest ranks, with this cycle's refill taken out
+      if (checking && least_valid) begin
+        for (int i = 0; i < shadow[low_bucket].size(); i++)
+          assert (!rank_less(shadow[low_bucket][i], least_rank))
+            else $error("least rank %0d above rank %0d in bucket %0d", least_rank, shadow[low_bucket][i], low_bucket);
+        for (int i = refill_insert ? 1 : 0; i < flight.size(); i++)
+          if (flight[i].bucket == low_bucket)
+            assert (!rank_less(flight[i].rank, least_rank))
+              else $error("least rank %0d above refill %0d in flight", least_rank, flight[i].rank);
+      end
+
       // Refills are inserted in read order
       if (insert_valid && insert_refill) begin
         if (checking)
diff --git a/rtl/slice/smallest_ranks.sv b/rtl/slice/smallest_ranks.sv
new file mode 100644
index 0000000..dd6a5e0
--- /dev/null
+++ b/rtl/slice/smallest_ranks.sv
@@ -0,0 +1,215 @@
+// Smallest ranks of the lowest bucket and of the bucket above it that is next in line. Each of
+// the two keeps, from the write that found its bucket empty on, a sorted set of the smallest
+// ranks written to it and a floor at or below every other rank in it. A refill leaves the set by
+// its rank, which is enough because only the multiset of ranks matters, and the bucket's least
+// rank is then the set's first or the floor. Writes are taken one cycle late to stay off the
+// window's late compare, so the bound is withheld while a write to the lowest bucket waits.
+module smallest_ranks
+  import slice_pkg::*;
+#(
+  parameter int SMALLEST = 2
+) (
+  input  logic       clk,
+  input  logic       reset_n,
+
+  input  logic       write_done,
+  input  rank_t      write_rank,
+  input  logic       write_fresh,
+  input  logic       recent_valid,
+  input  logic [3:0] recent_bucket,
+
+  input  logic       refill_insert,
+  input  logic [3:0] insert_bucket,
+  input  rank_t      insert_rank,
+
+  input  logic       low_valid,
+  input  logic [3:0] low_bucket,
+  input  logic [3:0] base_bucket,
+  input  logic       empties,
+  input  logic       empty_found,
+  input  logic [3:0] chosen_bucket,
+  input  logic       new_low,
+
+  output logic       least_valid,
+  output rank_t      least_rank
+);
+
+  typedef struct packed {
+    logic [SMALLEST-1:0]        held;
+    logic [SMALLEST-1:0][RANK_WIDTH-1:0] ranks;
+    logic                       floor_valid;
+    rank_t                      floor;
+  } smallest_t;
+
+  // Takes one refill's rank out of the set and puts one written rank in. Equal ranks cancel,
+  // since the refill may be that very write passed straight to the window.
+  function automatic smallest_t smallest_next(smallest_t now, logic leave, rank_t taken, logic put, logic fresh,
+                                              rank_t rank);
+    smallest_t next;
+    smallest_t kept;
+    logic      cancel;
+    logic      found;
+    logic [SMALLEST-1:0] after;
+
+    cancel = leave && put && taken == rank;
+    kept   = now;
+    found  = 1'b0;
+
+    if (leave && !cancel) begin
+      for (int j = 0; j < SMALLEST - 1; j++) begin
+        if (now.held[j] && now.ranks[j] == taken)
+          found = 1'b1;
+        if (found) begin
+          kept.held[j]  = now.held[j + 1];
+          kept.ranks[j] = now.ranks[j + 1];
+        end
+      end
+      if (found || (now.held[SMALLEST - 1] && now.ranks[SMALLEST - 1] == taken))
+        kept.held[SMALLEST - 1] = 1'b0;
+    end
+
+    next = kept;
+
+    if (put && fresh) begin
+      next          = '0;
+      next.held[0]  = !cancel;
+      next.ranks[0] = rank;
+    end else if (put && !cancel && (!kept.floor_valid || rank_less(rank, kept.floor))) begin
+
+      // Left out of a full set, it becomes the floor
+      if (kept.held[SMALLEST - 1] && !rank_less(rank, kept.ranks[SMALLEST - 1])) begin
+        next.floor_valid = 1'b1;
+        next.floor       = rank;
+
+      // Sorted insert behind equal ranks, and the largest evicted to the floor
+      end else begin
+        if (kept.held[SMALLEST - 1]) begin
+          next.floor_valid = 1'b1;
+          next.floor       = kept.ranks[SMALLEST - 1];
+        end
+        for (int j = 0; j < SMALLEST; j++)
+          after[j] = !kept.held[j] || rank_less(rank, kept.ranks[j]);
+        next.held[0] = 1'b1;
+        if (after[0])
+          next.ranks[0] = rank;
+        for (int j = 1; j < SMALLEST; j++) begin
+          next.held[j] = kept.held[j] || kept.held[j - 1];
+          if (after[j - 1])
+            next.ranks[j] = kept.ranks[j - 1];
+          else if (after[j])
+            next.ranks[j] = rank;
+        end
+      end
+    end
+
+    return next;
+  endfunction
+
+  // Write of the last cycle
+  rank_t recent_rank;
+  logic  recent_fresh;
+
+  always_ff @(posedge clk) begin
+    if (write_done) begin
+      recent_rank  <= write_rank;
+      recent_fresh <= write_fresh;
+    end
+  end
+
+  // Sets of the lowest bucket and of the upper one
+  logic       low_tracked;
+  smallest_t  low_set;
+  logic       upper_tracked;
+  logic [3:0] upper_bucket;
+  smallest_t  upper_set;
+
+  logic       low_put;
+  logic       low_take;
+  smallest_t  low_next;
+  logic       upper_put;
+  logic       upper_claim;
+  smallest_t  upper_next;
+  logic       upper_next_tracked;
+  logic [3:0] upper_next_bucket;
+
+  assign low_put  = recent_valid && recent_bucket == low_bucket;
+  assign low_take = refill_insert && insert_bucket == low_bucket;
+  assign low_next = smallest_next(low_set, low_take, insert_rank, low_put, recent_fresh, recent_rank);
+
+  // A write that finds an empty bucket between the lowest and the upper one takes the upper set
+  logic [3:0] recent_index;
+  logic [3:0] low_index;
+  logic [3:0] upper_index;
+
+  assign recent_index = recent_bucket - base_bucket;
+  assign low_index    = low_bucket - base_bucket;
+  assign upper_index  = upper_bucket - base_bucket;
+
+  assign upper_put   = recent_valid && upper_tracked && recent_bucket == upper_bucket;
+  assign upper_claim = recent_valid && recent_fresh && low_valid && recent_index > low_index
+                    && (!upper_tracked || recent_index < upper_index);
+
+  always_comb begin
+    upper_next_tracked = upper_tracked;
+    upper_next_bucket  = upper_bucket;
+    upper_next         = smallest_next(upper_set, 1'b0, '0, upper_put, recent_fresh, recent_rank);
+    if (upper_claim) begin
+      upper_next_tracked = 1'b1;
+      upper_next_bucket  = recent_bucket;
+      upper_next         = smallest_next('0, 1'b0, '0, 1'b1, 1'b1, recent_rank);
+    end
+  end
+
+  // The upper set moves down when its bucket becomes the lowest, and the lowest moves up when a
+  // spill makes an empty bucket below it the lowest. The new lowest is then tracked from its
+  // fresh write, which arrives in the next cycle.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      low_tracked   <= 1'b0;
+      upper_tracked <= 1'b0;
+    end else if (empties) begin
+      low_tracked   <= empty_found && upper_next_tracked && upper_next_bucket == chosen_bucket;
+      upper_tracked <= empty_found && upper_next_tracked && upper_next_bucket != chosen_bucket;
+    end else if (new_low) begin
+      low_tracked   <= 1'b0;
+      upper_tracked <= low_valid && low_tracked;
+    end else begin
+      low_tracked   <= low_tracked || (low_put && recent_fresh);
+      upper_tracked <= upper_next_tracked;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (empties) begin
+      low_set      <= upper_next;
+      upper_set    <= upper_next;
+      upper_bucket <= upper_next_bucket;
+    end else if (new_low) begin
+      low_set      <= '0;
+      upper_set    <= low_next;
+      upper_bucket <= low_bucket;
+    end else begin
+      low_set      <= low_next;
+      upper_set    <= upper_next;
+      upper_bucket <= upper_next_bucket;
+    end
+  end
+
+  // Least rank left in the lowest bucket after this cycle's refill. A write of the last cycle
+  // is not in the set yet, so no bound is given then.
+  logic  removing;
+  logic  after_valid;
+  rank_t after_rank;
+  logic  now_valid;
+  rank_t now_rank;
+
+  assign removing    = low_take && low_set.held[0] && insert_rank == low_set.ranks[0];
+  assign after_valid = low_set.held[1] || low_set.floor_valid;
+  assign after_rank  = low_set.held[1] ? low_set.ranks[1] : low_set.floor;
+  assign now_valid   = low_set.held[0] || low_set.floor_valid;
+  assign now_rank    = low_set.held[0] ? low_set.ranks[0] : low_set.floor;
+
+  assign least_valid = low_valid && low_tracked && !low_put && (removing ? after_valid : now_valid);
+  assign least_rank  = removing ? after_rank : now_rank;
+
+endmodule
diff --git a/tb/iller_pifo_tb.sv b/tb/iller_pifo_tb.sv
index 7c6094b..3d01aee 100644
--- a/tb/iller_pifo_tb.sv
+++ b/tb/iller_pifo_tb.sv
@@ -2619,6 +2619,75 @@ module iller_pifo_tb;
                1150, send_cycle);
   endtask
 
+  // S12 with front parts in any order: as in S12, bucket 0 is the lowest and
+  // bucket 1 takes up to four low ranks (1,100 to 1,300) and up to 36 high
+  // ones (1,400 to 2,000), all drawn and written in a drawn order. They
+  // become its front part once bucket 0 has emptied. A new flow sends the
+  // probe, ranked V plus a drawn cost, at a drawn cycle after deq0 starts.
+  // A probe that lands in bucket 1 and held the smallest rank must be on
+  // deq0 within 10 cycles.
+  task automatic random_front_probe(random_source draw, int number);
+    string name;
+    int watermark;
+    int low_count;
+    int high_count;
+    int cost;
+    int send_cycle;
+    int probe;
+    int ranks [$];
+    watermark = 2 << draw.below(4);
+    low_count = draw.below(5);
+    high_count = draw.between(1, 36);
+    cost = draw.between(1, 400);
+    send_cycle = draw.between(20, 100);
+    repeat (low_count) ranks.push_back(draw.between(1100, 1300));
+    repeat (high_count) ranks.push_back(draw.between(1400, 2000));
+    for (int i = ranks.size() - 1; i > 0; i--) begin
+      int j;
+      int swap;
+      j = draw.below(i + 1);
+      swap = ranks[i];
+      ranks[i] = ranks[j];
+      ranks[j] = swap;
+    end
+    name = $sformatf("S12 random case %0d: %0d low and %0d high ranks, cost %0d, watermark %0d, sent %0d %s", number,
+                     low_count, high_count, cost, watermark, send_cycle, "cycles after deq0 starts");
+    case_start();
+    open_case(watermark);
+    ready_mode[0] = READY_LOW;
+    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
+    wait_lanes_empty();
+    wait_cycles(20);
+    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 47));
+    void'(send_packet(0, fresh_flow(), 97));
+    foreach (ranks[i])
+      void'(send_packet(0, fresh_flow(), ranks[i] - 3));
+    release_deq0();
+    wait_cycles(send_cycle);
+    probe = send_packet(2, fresh_flow(), cost);
+    drain();
+    logging = 0;
+    if (rank_log.exists(probe) && rank_log[probe] >= 1024)
+      check_probe_latency(name, probe);
+    timing_verdict(name);
+  endtask
+
+  // S12 beyond the smallest ranks: bucket 1 takes 1,100, 1,300 and 1,200,
+  // then twenty ranks of 1,900. Of the three small ranks the slice keeps
+  // two, and 1,300 becomes the floor of the rest. The floor stays there
+  // after 1,300 has left, so a probe of 1,350 sent once 1,100, 1,200 and
+  // 1,300 have left is the smallest rank of the slice but not below the
+  // boundary, and it is expected to miss the limit.
+  task automatic floor_probe(int watermark, int send_cycle);
+    start_probe_case(1350, watermark);
+    void'(send_packet(0, fresh_flow(), 1097));
+    void'(send_packet(0, fresh_flow(), 1297));
+    void'(send_packet(0, fresh_flow(), 1197));
+    repeat (20) void'(send_packet(0, fresh_flow(), 1897));
+    send_probe($sformatf("S12 floor, rank 1350, watermark %0d, sent %0d cycles after deq0 starts", watermark,
+                         send_cycle), 1350, send_cycle);
+  endtask
+
   function automatic void reach_watch(int kind, int first, int second, int last);
     reach_kind = kind;
     reach_first = first;
@@ -2925,6 +2994,25 @@ module iller_pifo_tb;
              (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
              probe_checked, "timings at which it held the smallest rank");
 
+    begin
+      random_source draw;
+      draw = new(12);
+      sweep_start();
+      for (int number = 0; number < 2000; number++)
+        random_front_probe(draw, number);
+    end
+    $display("REVIEW %s S12A: random front parts in any order: worst %0d cycles (limit %0d), late at %0d of %0d %s",
+             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
+             probe_checked, "cases at which the probe held the smallest rank, of 2000");
+
+    sweep_start();
+    for (int watermark = 2; watermark <= 16; watermark *= 2)
+      for (int send = 0; send < 76; send++)
+        floor_probe(watermark, send);
+    $display("REVIEW %s S12B: rank 1,350 above a stale floor of 1,300: worst %0d cycles (limit %0d), late at %0d of %0d %s",
+             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
+             probe_checked, "timings at which it held the smallest rank");
+
     review_decision_cycles();
   endtask
 
@@ -3337,7 +3425,7 @@ module iller_pifo_tb;
       "window": return 200000.0;
       "spill_order": return 400000.0;
       "review": return 440000.0;
-      "review_open": return 7000000.0;
+      "review_open": return 10000000.0;
       default: return 40000.0;
     endcase
   endfunction

S12 attempt 1 of run 21: ascending-minima lists of the lowest and the next bucket raise the boundary to the exact smallest rank left.
Applies with patch -p1 to the release RTL, bench and interface; not shipped (run 21).

diff --git a/Makefile b/Makefile
index 7167feb..ea09c3b 100644
--- a/Makefile
+++ b/Makefile
@@ -157,7 +157,7 @@ order-check:
 review-check:
 	$(call simulate,+test=review_open,build/checks/review_open.log,REVIEW_REACH); status=$$?; \
 	  grep -E '^REVIEW (PASS|FAIL) ' build/checks/review_open.log; \
-	  for case in S8 S9 S10 S11 S12 S13; do \
+	  for case in S8 S9 S10 S11 S12 S12R S12D S13; do \
 	    grep -qE "^REVIEW (PASS|FAIL) $$case:" build/checks/review_open.log \
 	      || { echo "REVIEW FAIL $$case: no verdict, the run ended before it"; status=1; }; \
 	  done; exit $$status
diff --git a/doc/interface.rst b/doc/interface.rst
index cef9d40..7889fc0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -342,6 +342,57 @@ and the boundary is 100. The refill of 100 leaves the boundary at 100, the
 refill of 300 raises it to 200 (``run_floor``), and a new rank 150 then goes
 into the window and leaves first.
 
+The slice also keeps the ascending minima of two buckets, the lowest one and
+the one that will become the lowest next. A minima list holds, in queue
+order, the entries of its bucket that are smaller than every entry behind
+them, each with its slot, so its first rank is the smallest rank left in the
+bucket, refills in flight included. A bucket is tracked only from a write
+that finds it empty.
+
+================ ====== ========================================================
+Register         Bits   Content (for each of the two lists)
+================ ====== ========================================================
+``tracked``      1      the list follows its bucket
+``bucket``       4      bucket followed
+``over``         1      an entry was left out because the list was full
+``listed``       2      valid list entries, from the first
+``rank``         2 x 20 ranks of the listed entries, ascending
+``slot``         2 x 6  slots of the listed entries
+================ ====== ========================================================
+
+* A tail write drops the listed entries at or above its rank and is appended.
+  If the list is full and nothing is dropped, the write is left out and
+  ``over`` is set. Over a list that is over, a write is appended only if it
+  drops an entry, which clears ``over``, because every entry left out lies
+  above the last listed one.
+* A spill to the head is put in front if its rank is at or below the first
+  rank (or the list is empty and not over). An entry pushed off the end sets
+  ``over``.
+* The first entry leaves the list when the refill of its slot is inserted
+  into the window. A spill that puts refills back keeps their slots, so it
+  changes nothing, and a refill taken from a write in flight has the slot of
+  that write.
+* The first write to an empty bucket above the lowest is tracked as the next
+  bucket, unless the next list already follows a bucket below it. When the
+  lowest bucket empties and the next list follows the bucket that becomes the
+  lowest, that list becomes the lowest list. When a spill makes an empty
+  bucket below the lowest the new lowest, it gets a new list and the former
+  lowest list becomes the next list.
+
+In every cycle in which none of the rules above moves the boundary, and no
+spill or change of the lowest bucket takes place, the boundary is raised to
+the first rank of the lowest list, or to the rank of a tail write to that
+bucket in the same cycle if that is lower. Both are lower bounds of the
+bucket, so the larger is taken. The raise stops at the rank of an enqueue for
+the same bucket decided in that cycle, as every raise does. A list that is
+empty, or a bucket that became the lowest untracked, leaves the boundary to
+the rules above.
+
+For example, with G = 10, bucket 0 the lowest, and rank 1,100 and then twenty
+of 1,900 written to the empty bucket 1, the next list holds 1,100 and the last
+1,900. Once bucket 1 is the lowest and the refill of 1,100 has been inserted,
+the boundary rises to 1,900, so a new rank 1,150 goes into the window.
+
 Order bound
 ~~~~~~~~~~~
 
@@ -428,11 +479,13 @@ Latency, without contention:
   boundary, is on its ``deq`` port in the tenth cycle after its transfer
   cycle (limit: ten). A smallest rank at or above the boundary joins its
   bucket and waits for the refills ahead of it, which misses the limit. Under
-  the rules of section Window and buckets this happens while the lowest
-  bucket still holds a front part in any order, for example the entries
-  that it held when it became the lowest, in the cycles before the next
-  refill of a sorted part is inserted, and to a rank equal to the boundary,
-  which must stay behind the entries of equal rank.
+  the rules of section Window and buckets this happens to a rank equal to
+  the boundary, which must stay behind the entries of equal rank, and in the
+  cycle after the refill of the lowest list's first entry is inserted. It
+  also happens while the lowest bucket still holds a front part in any order
+  and its list is empty or missing: the list ran over and its two entries
+  have left, or the bucket became the lowest untracked (for example a bucket
+  written while a lower bucket above the lowest was tracked instead).
 * A refill from the lowest nonempty bucket is inserted into the window
   within three cycles of the window (with refills in flight) falling below
   the watermark (limit: five).
diff --git a/rtl/slice/bucket_ctrl.sv b/rtl/slice/bucket_ctrl.sv
index 1ddd53b..38559ee 100644
--- a/rtl/slice/bucket_ctrl.sv
+++ b/rtl/slice/bucket_ctrl.sv
@@ -449,6 +449,15 @@ module bucket_ctrl
     end
   end
 
+  // Slot of a refill taken into the insert register. The queue holds the reads of one bucket
+  // from head_put upwards, and a pass takes the slot of its own write.
+  logic [5:0] insert_slot;
+
+  always_ff @(posedge clk) begin
+    if (take_refill)
+      insert_slot <= pop ? head_put : option_slot[DIRECT];
+  end
+
   always_ff @(posedge clk) begin
     insert_refill <= !enq_to_window;
     insert_entry  <= enq_to_window ? limited_entry : refill_entry;
@@ -877,6 +886,168 @@ module bucket_ctrl
 
   assign spill_sorted = front_count == 7'd0 || (front_sorted && !rank_less(boundary, write_rank));
 
+  // Ascending minima of the lowest bucket and of the bucket that becomes the lowest next. Each
+  // list holds, in queue order, the entries that are smaller than every entry behind them, with
+  // their slots, so its first rank is the smallest rank left in the bucket, refills in flight
+  // included. An entry leaves its list when its refill is inserted. An entry that finds the list
+  // full is not kept, so the list is marked over and stays exact only while it holds an entry,
+  // because every entry left out lies above its last one. A bucket seen first when it already
+  // held entries is not tracked.
+  localparam int MINIMA_DEPTH = 2;
+  localparam int LOW  = 0;
+  localparam int NEXT = 1;
+
+  typedef struct packed {
+    logic                         tracked;
+    logic [3:0]                   bucket;
+    logic                         over;
+    logic [MINIMA_DEPTH-1:0]      listed;
+    rank_t [MINIMA_DEPTH-1:0]     rank;
+    logic [MINIMA_DEPTH-1:0][5:0] slot;
+  } minima_t;
+
+  minima_t minima      [2];
+  minima_t minima_kept [2];
+  minima_t minima_next [2];
+  minima_t minima_new;
+
+  // List of a bucket whose first write is chosen now
+  always_comb begin
+    minima_new         = '0;
+    minima_new.tracked = 1'b1;
+    minima_new.bucket  = write_bucket;
+    minima_new.listed  = MINIMA_DEPTH'(1);
+    minima_new.rank[0] = write_rank;
+    minima_new.slot[0] = write_slot;
+  end
+
+  // Refill inserts, then the bucket write of the cycle. A spill finds no refill inserted.
+  always_comb begin
+    for (int t = 0; t < 2; t++) begin
+      minima_t                 list;
+      logic                    leaves;
+      logic                    written;
+      logic [MINIMA_DEPTH-1:0] below;
+      logic                    dropped;
+      logic                    append;
+
+      list    = minima[t];
+      leaves  = refill_insert && insert_bucket == list.bucket && list.listed[0] && list.slot[0] == insert_slot;
+      written = write_done && write_bucket == list.bucket;
+
+      if (leaves) begin
+        for (int i = 0; i < MINIMA_DEPTH - 1; i++) begin
+          list.listed[i] = list.listed[i + 1];
+          list.rank[i]   = list.rank[i + 1];
+          list.slot[i]   = list.slot[i + 1];
+        end
+        list.listed[MINIMA_DEPTH - 1] = 1'b0;
+      end
+
+      for (int i = 0; i < MINIMA_DEPTH; i++)
+        below[i] = list.listed[i] && rank_less(list.rank[i], write_rank);
+      dropped = list.listed != below;
+      append  = list.over ? dropped : !below[MINIMA_DEPTH - 1];
+
+      // Spill to the head. It is left out of an empty list that is over, whose floor is unknown.
+      if (written && !direct_valid && (list.listed[0] ? !rank_less(list.rank[0], write_rank) : !list.over)) begin
+        list.over = list.over || list.listed[MINIMA_DEPTH - 1];
+        for (int i = MINIMA_DEPTH - 1; i > 0; i--) begin
+          list.listed[i] = list.listed[i - 1];
+          list.rank[i]   = list.rank[i - 1];
+          list.slot[i]   = list.slot[i - 1];
+        end
+        list.listed[0] = 1'b1;
+        list.rank[0]   = write_rank;
+        list.slot[0]   = write_slot;
+      end
+
+      // Tail write. The ranks at or above it are no longer minima. Over a full list it is left
+      // out, unless it drops an entry and with it every entry left out before.
+      if (written && direct_valid) begin
+        list.listed = below;
+        list.over   = !append;
+        if (append)
+          for (int i = 0; i < MINIMA_DEPTH; i++)
+            if (!below[i] && (i == 0 || below[i - 1])) begin
+              list.listed[i] = 1'b1;
+              list.rank[i]   = write_rank;
+              list.slot[i]   = write_slot;
+            end
+      end
+
+      minima_kept[t] = list;
+    end
+  end
+
+  // A move of the lowest bucket hands the lists on. A bucket that was empty when its first
+  // write is chosen above the lowest is tracked as the next one, ahead of a tracked bucket
+  // further up.
+  logic [3:0] write_index;
+  logic [3:0] tracked_index;
+  logic       write_fresh;
+  logic       takes_next;
+  logic       next_moves;
+
+  assign write_index   = write_bucket - base_bucket;
+  assign tracked_index = minima[NEXT].bucket - base_bucket;
+  assign write_fresh   = write_done && !nonempty[write_bucket];
+  assign takes_next    = write_fresh && low_valid && !write_below && !write_at_low
+                      && (!minima[NEXT].tracked || write_index < tracked_index);
+  assign next_moves    = minima[NEXT].tracked && minima[NEXT].bucket == chosen_bucket;
+
+  always_comb begin
+    minima_next[LOW]  = minima_kept[LOW];
+    minima_next[NEXT] = minima_kept[NEXT];
+    if (empties && !(|candidate_valid)) begin
+      minima_next[LOW]  = '0;
+      minima_next[NEXT] = '0;
+    end else if (empties && next_moves) begin
+      minima_next[LOW]  = minima_kept[NEXT];
+      minima_next[NEXT] = '0;
+    end else if (empties) begin
+      minima_next[LOW]  = write_fresh && write_bucket == chosen_bucket ? minima_new : '0;
+    end else if (write_done && (!low_valid || write_below)) begin
+      minima_next[LOW]  = minima_new;
+      minima_next[NEXT] = low_valid ? minima_kept[LOW] : '0;
+    end else if (takes_next) begin
+      minima_next[NEXT] = minima_new;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || accept_width) begin
+      minima[LOW].tracked  <= 1'b0;
+      minima[NEXT].tracked <= 1'b0;
+    end else begin
+      minima[LOW]  <= minima_next[LOW];
+      minima[NEXT] <= minima_next[NEXT];
+    end
+  end
+
+  // Raise of the boundary to the smallest rank left in the lowest bucket, as it stood at the
+  // start of the cycle and with the tail write of the cycle. It is left out in the cycles in
+  // which the boundary's own rules move it, and it stops at an enqueue for the same bucket
+  // decided now, as every raise does.
+  rank_t least_listed;
+  rank_t least_left;
+  logic  least_valid;
+  logic  raise_free;
+  logic  raise_now;
+  logic  raise_capped;
+  rank_t raise_rank;
+
+  assign least_listed = minima[LOW].rank[0];
+  assign least_left   = direct_valid && direct_bucket == low_bucket && rank_less(rank_of(direct_entry), least_listed)
+                      ? rank_of(direct_entry) : least_listed;
+  assign least_valid  = minima[LOW].tracked && minima[LOW].listed[0];
+
+  assign raise_free   = !empties && !spill_valid && !(refill_insert && (front_count == 7'd0 || front_sorted));
+  assign raise_now    = low_valid && least_valid && raise_free && rank_less(boundary, least_left);
+  assign raise_capped = enq_valid && enq_bucket == low_bucket
+                     && arrives_below(enq_rank, behind, beyond, base_limit, least_left);
+  assign raise_rank   = raise_capped ? limited_rank : least_left;
+
   // Every count here may run high, which only holds the boundary down for longer
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -929,6 +1100,10 @@ module bucket_ctrl
         end
       end
     end
+
+    // Raise to the smallest rank left, in cycles that the rules above leave the boundary alone
+    if (reset_n && raise_now)
+      boundary <= raise_rank;
   end
 
   // Next occupied bucket above the lowest, and the write of the last cycle that it misses
@@ -1134,6 +1309,36 @@ module bucket_ctrl
               else $error("boundary %0d above refill %0d in flight", boundary, flight[i].rank);
       end
 
+      // A tracked list that holds an entry starts with the smallest rank of its bucket
+      for (int t = 0; t < 2; t++)
+        if (checking && minima[t].tracked) begin
+          rank_t least_seen;
+          int    seen;
+          seen = 0;
+          least_seen = '0;
+          foreach (shadow[minima[t].bucket][i]) begin
+            if (seen == 0 || rank_less(shadow[minima[t].bucket][i], least_seen))
+              least_seen = shadow[minima[t].bucket][i];
+            seen++;
+          end
+          foreach (flight[i])
+            if (flight[i].bucket == minima[t].bucket) begin
+              if (seen == 0 || rank_less(flight[i].rank, least_seen))
+                least_seen = flight[i].rank;
+              seen++;
+            end
+          if (!minima[t].over)
+            assert (minima[t].listed[0] == (seen != 0))
+              else $error("minima list %0d of bucket %0d empty while the bucket holds %0d", t, minima[t].bucket, seen);
+          if (minima[t].listed[0])
+            assert (seen != 0 && minima[t].rank[0] == least_seen)
+              else $error("minima list %0d of bucket %0d starts at %0d, least rank %0d", t, minima[t].bucket,
+                          minima[t].rank[0], least_seen);
+        end
+      if (checking && low_valid && minima[LOW].tracked)
+        assert (minima[LOW].bucket == low_bucket)
+          else $error("minima list of bucket %0d held as the lowest, bucket %0d", minima[LOW].bucket, low_bucket);
+
       // Refills are inserted in read order
       if (insert_valid && insert_refill) begin
         if (checking)
diff --git a/tb/iller_pifo_tb.sv b/tb/iller_pifo_tb.sv
index 7c6094b..02b428c 100644
--- a/tb/iller_pifo_tb.sv
+++ b/tb/iller_pifo_tb.sv
@@ -12,6 +12,7 @@ module iller_pifo_tb;
   localparam int INIT_CYCLES_MAX = 170;
   localparam int LANE_QUEUE_LIMIT = 3;
   localparam int HELD_ENTRIES = 3;
+  localparam int RANDOM_FRONTS = 600;
   localparam int BUCKET_SLOTS = 64;
   localparam int BUFFER_SLOTS = 8;
   localparam int SLICE_FILL = HELD_ENTRIES + WINDOW_DEPTH + BUCKET_SLOTS;
@@ -2619,6 +2620,34 @@ module iller_pifo_tb;
                1150, send_cycle);
   endtask
 
+  // S12 with a random front part: bucket 1 takes 1 to 30 ranks from 1,100
+  // to 2,000 in any order while bucket 0 is the lowest, and flow 56 sends
+  // its probe, 1 to 3 above one of them, send_cycle cycles after deq0
+  // starts.
+  task automatic random_front_probe(int watermark, int ranks[$], int probe_rank, int send_cycle);
+    string name;
+    name = $sformatf("S12R %0d ranks from %0d, rank %0d, watermark %0d, sent %0d cycles after deq0 starts",
+                     ranks.size(), ranks[0], probe_rank, watermark, send_cycle);
+    start_probe_case(probe_rank, watermark);
+    foreach (ranks[i])
+      void'(send_packet(0, fresh_flow(), ranks[i] - 3));
+    send_probe(name, probe_rank, send_cycle);
+  endtask
+
+  // A bucket that becomes the lowest without a list: 2,100 and twenty of
+  // 2,900 go to bucket 2, which the slice follows as the next lowest, until
+  // 1,100 is written to the empty bucket 1 below it. Bucket 2 then becomes
+  // the lowest with its boundary at 2,100, and after 2,100 has left, rank
+  // 2,150 waits behind the 2,900s as in S12 before the minima lists.
+  task automatic untracked_lowest_probe(int watermark, int send_cycle);
+    start_probe_case(2150, watermark);
+    void'(send_packet(0, fresh_flow(), 2097));
+    repeat (20) void'(send_packet(0, fresh_flow(), 2897));
+    void'(send_packet(0, fresh_flow(), 1097));
+    send_probe($sformatf("S12D rank 2150, watermark %0d, sent %0d cycles after deq0 starts", watermark, send_cycle),
+               2150, send_cycle);
+  endtask
+
   function automatic void reach_watch(int kind, int first, int second, int last);
     reach_kind = kind;
     reach_first = first;
@@ -2925,6 +2954,32 @@ module iller_pifo_tb;
              (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
              probe_checked, "timings at which it held the smallest rank");
 
+    // The draw is fixed, so every run sweeps the same front parts
+    sweep_start();
+    begin
+      random_source draw;
+      draw = new(1212);
+      for (int k = 0; k < RANDOM_FRONTS; k++) begin
+        int ranks[$];
+        int count;
+        count = draw.between(1, 30);
+        repeat (count) ranks.push_back(draw.between(1100, 2000));
+        random_front_probe(1 << draw.between(1, 4), ranks, ranks[draw.below(count)] + draw.between(1, 3),
+                           draw.below(count + 45));
+      end
+    end
+    $display("REVIEW %s S12R: %0d random front parts in any order: worst %0d cycles (limit %0d), late at %0d of %0d %s",
+             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", sweep_total, probe_worst, LATENCY_LIMIT,
+             probe_late, probe_checked, "cases in which the probe held the smallest rank");
+
+    sweep_start();
+    for (int watermark = 2; watermark <= 16; watermark *= 2)
+      for (int send = 0; send < 76; send++)
+        untracked_lowest_probe(watermark, send);
+    $display("REVIEW %s S12D: rank 2,150 in a bucket that became the lowest untracked: worst %0d cycles (limit %0d), late at %0d of %0d %s",
+             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
+             probe_checked, "timings at which it held the smallest rank");
+
     review_decision_cycles();
   endtask
 

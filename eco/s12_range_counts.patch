S12 attempt 2 of run 21: occupancy counts in eight sub-ranges of two buckets raise the boundary to the lowest occupied sub-range.
Applies with patch -p1 to the release RTL, bench and interface; not shipped (run 21).

diff --git a/Makefile b/Makefile
index 7167feb..dd428f0 100644
--- a/Makefile
+++ b/Makefile
@@ -149,15 +149,15 @@ order-check:
 
 # Cases of the design review from S8 on
 # Each case sweeps the timing of its stimulus and ends with one REVIEW line
-# that gives its figure. They stay outside the sign-off runs, since S12 is a
-# known miss of the latency limit. A case without its line did not run, so it
-# fails. S13 reads names inside the slice to count the timings that reach
+# that gives its figure. They stay outside the sign-off runs, since S12R and
+# S12D are known misses of the latency limit. A case without its line did not
+# run, so it fails. S13 reads names inside the slice to count the timings that reach
 # its coincidences, so only this run defines REVIEW_REACH. A netlist has no
 # such names.
 review-check:
 	$(call simulate,+test=review_open,build/checks/review_open.log,REVIEW_REACH); status=$$?; \
 	  grep -E '^REVIEW (PASS|FAIL) ' build/checks/review_open.log; \
-	  for case in S8 S9 S10 S11 S12 S13; do \
+	  for case in S8 S9 S10 S11 S12 S12R S12D S13; do \
 	    grep -qE "^REVIEW (PASS|FAIL) $$case:" build/checks/review_open.log \
 	      || { echo "REVIEW FAIL $$case: no verdict, the run ended before it"; status=1; }; \
 	  done; exit $$status
diff --git a/designs/iller_pifo.json b/designs/iller_pifo.json
index 77da9f4..f740689 100644
--- a/designs/iller_pifo.json
+++ b/designs/iller_pifo.json
@@ -9,6 +9,7 @@
     "rtl/test/jtag_tap.sv",
     "rtl/test/mbist_ctrl.sv",
     "rtl/test/slice_bist.sv",
+    "rtl/slice/range_counts.sv",
     "rtl/slice/bucket_ctrl.sv",
     "rtl/slice/bucket_ram.sv",
     "rtl/slice/deq_out.sv",
diff --git a/designs/pifo_slice.json b/designs/pifo_slice.json
index 79db83d..bdb4666 100644
--- a/designs/pifo_slice.json
+++ b/designs/pifo_slice.json
@@ -7,6 +7,7 @@
     "rtl/common/reset_sync.sv",
     "rtl/common/sync_2ff.sv",
     "rtl/test/slice_bist.sv",
+    "rtl/slice/range_counts.sv",
     "rtl/slice/bucket_ctrl.sv",
     "rtl/slice/bucket_ram.sv",
     "rtl/slice/deq_out.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index cef9d40..2d72538 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -282,6 +282,9 @@ Register         Bits  Content
 ``run_tail``     20    rank of the entry last written to the run
 ``run_floor``    20    at or below every rank of the run, while a front part
                        exists
+``range_count``  2x60  for each of two tracked buckets, the bucket number and
+                       the entries in each of its 8 sub-ranges (7 bits each),
+                       refills in flight included
 ================ ===== =========================================================
 
 They change at the end of the cycle in which a bucket write is chosen,
@@ -327,6 +330,29 @@ before a raise of the same cycle, and the raise stops at its rank (below).
   boundary never lies below the lowest bucket, so an enqueue for a lower
   bucket always goes into the window.
 
+Besides these, the slice counts the entries of up to two buckets by
+sub-range. The 2^G ranks of a bucket fall into 8 sub-ranges of 2^(G-3) ranks
+each (two ranks at G = 4). A count goes up when a bucket write is chosen, spills
+included, and down when the refill is inserted, so a refill in flight or put
+back by a spill is still counted. A set of counts is taken by a write into an
+empty bucket, when a set is unused (all its counts zero) or when the bucket
+written lies closer above the base than the farther of the two buckets counted.
+Counts taken this way are exact, so the lower edge of the lowest sub-range in
+use lies at or below every rank of that bucket.
+
+* While the lowest bucket is counted, the boundary rises to the lower edge of
+  its lowest sub-range in use, if that lies above the boundary, in every
+  cycle in which the rules above leave the boundary where it is. No such raise
+  is made in a cycle in which a write to the lowest bucket is chosen or an
+  enqueue for it is decided, since the counts do not hold them yet.
+* A lowest bucket without counts keeps the rules above alone.
+
+For example, with G = 10 the sub-ranges of bucket 1 are 128 ranks wide. Bucket 1
+takes 1,100 and twenty 1,900s while bucket 0 is the lowest, and becomes the
+lowest with the boundary at 1,100. Once 1,100 has been inserted, the lowest
+sub-range in use starts at 1,792, the boundary rises there, and a new rank of
+1,150 goes into the window.
+
 ``front_count`` is exact except when a bucket above becomes the lowest or a
 new run starts in the cycle of a refill insert. In the first case the slice
 sets it to the entries of that bucket, plus the refills in flight, plus 3.
@@ -429,10 +455,10 @@ Latency, without contention:
   cycle (limit: ten). A smallest rank at or above the boundary joins its
   bucket and waits for the refills ahead of it, which misses the limit. Under
   the rules of section Window and buckets this happens while the lowest
-  bucket still holds a front part in any order, for example the entries
-  that it held when it became the lowest, in the cycles before the next
-  refill of a sorted part is inserted, and to a rank equal to the boundary,
-  which must stay behind the entries of equal rank.
+  bucket still holds a front part in any order and either has no counts or
+  holds another entry in the sub-range of the new rank, in the cycles before
+  the next refill of a sorted part is inserted, and to a rank equal to the
+  boundary, which must stay behind the entries of equal rank.
 * A refill from the lowest nonempty bucket is inserted into the window
   within three cycles of the window (with refills in flight) falling below
   the watermark (limit: five).
diff --git a/rtl/slice/bucket_ctrl.sv b/rtl/slice/bucket_ctrl.sv
index 1ddd53b..91ba050 100644
--- a/rtl/slice/bucket_ctrl.sv
+++ b/rtl/slice/bucket_ctrl.sv
@@ -877,6 +877,42 @@ module bucket_ctrl
 
   assign spill_sorted = front_count == 7'd0 || (front_sorted && !rank_less(boundary, write_rank));
 
+  // Sub-range counts of the lowest bucket. The boundary rises to the lower edge of the lowest
+  // sub-range in use, which the counts know even for a front part in any order.
+  localparam int RANGE_BITS = 3;
+
+  logic                  range_known;
+  logic [RANGE_BITS-1:0] range_low;
+  rank_t                 bucket_mask;
+  logic                  range_raise;
+  rank_t                 range_floor;
+
+  range_counts #(
+    .RANGE_BITS (RANGE_BITS)
+  ) u_range_counts (
+    .clk           (clk),
+    .reset_n       (reset_n),
+    .width         (width),
+    .base_bucket   (base_bucket),
+    .low_bucket    (low_bucket),
+    .write_done    (write_done),
+    .write_bucket  (write_bucket),
+    .write_rank    (write_rank),
+    .write_fresh   (!nonempty[write_bucket]),
+    .refill_insert (refill_insert),
+    .insert_bucket (insert_bucket),
+    .insert_rank   (option_rank[NEW]),
+    .low_known     (range_known),
+    .low_range     (range_low)
+  );
+
+  // The counts miss a write chosen in this cycle and an enqueue decided in it, so either holds
+  // the raise back by a cycle.
+  assign bucket_mask = span >> 4;
+  assign range_raise = range_known && range_low > RANGE_BITS'(boundary >> (width - 4'(RANGE_BITS)))
+                    && !(write_done && write_at_low) && !(enq_valid && enq_bucket == low_bucket);
+  assign range_floor = (boundary & ~bucket_mask) | (rank_t'(range_low) << (width - 4'(RANGE_BITS)));
+
   // Every count here may run high, which only holds the boundary down for longer
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -926,7 +962,10 @@ module bucket_ctrl
           front_count <= front_count - 7'd1;
           if (front_sorted)
             boundary <= front_rise;
-        end
+          else if (range_raise)
+            boundary <= range_floor;
+        end else if (range_raise)
+          boundary <= range_floor;
       end
     end
   end
diff --git a/rtl/slice/range_counts.sv b/rtl/slice/range_counts.sv
new file mode 100644
index 0000000..9bfad09
--- /dev/null
+++ b/rtl/slice/range_counts.sv
@@ -0,0 +1,131 @@
+// Occupancy of two buckets by sub-range, so that the lowest bucket's boundary can rise above a
+// front part in any order. Each bucket's 2^G ranks fall into 2^RANGE_BITS equal sub-ranges, and
+// a tracker counts the entries of its bucket in each, from a write to the refill insert. A tracker
+// is only ever pointed at an empty bucket, so its counts are exact for as long as it stays on it.
+// A tracker whose counts are all zero is free, and its bucket number then means nothing. A write
+// into an empty bucket takes a free tracker, or the one on the bucket farther from the base if the
+// new bucket lies below it.
+module range_counts
+  import slice_pkg::*;
+#(
+  parameter int RANGE_BITS = 4
+) (
+  input  logic       clk,
+  input  logic       reset_n,
+
+  input  logic [3:0] width,
+  input  logic [3:0] base_bucket,
+  input  logic [3:0] low_bucket,
+
+  input  logic       write_done,
+  input  logic [3:0] write_bucket,
+  input  rank_t      write_rank,
+  input  logic       write_fresh,
+
+  input  logic       refill_insert,
+  input  logic [3:0] insert_bucket,
+  input  rank_t      insert_rank,
+
+  output logic       low_known,
+  output logic [RANGE_BITS-1:0] low_range
+);
+
+  localparam int TRACKERS = 2;
+  localparam int RANGES   = 1 << RANGE_BITS;
+
+  function automatic logic [RANGE_BITS-1:0] range_of(rank_t rank, logic [3:0] width_now);
+    return RANGE_BITS'(rank >> (width_now - 4'(RANGE_BITS)));
+  endfunction
+
+  logic [3:0] tracked [TRACKERS];
+  logic [6:0] tally   [TRACKERS][RANGES];
+
+  // Counts in use
+  logic [TRACKERS-1:0]             free;
+  logic [TRACKERS-1:0][RANGES-1:0] occupied;
+
+  always_comb begin
+    for (int t = 0; t < TRACKERS; t++) begin
+      for (int r = 0; r < RANGES; r++)
+        occupied[t][r] = tally[t][r] != 7'd0;
+      free[t] = occupied[t] == '0;
+    end
+  end
+
+  // Tracker for a write into an empty bucket
+  logic [RANGE_BITS-1:0] write_range;
+  logic [RANGE_BITS-1:0] insert_range;
+  logic [TRACKERS-1:0] write_match;
+  logic [TRACKERS-1:0] insert_match;
+  logic [3:0]          index [TRACKERS];
+  logic [3:0]          write_index;
+  logic [TRACKERS-1:0] claim;
+
+  assign write_range  = range_of(write_rank, width);
+  assign insert_range = range_of(insert_rank, width);
+  assign write_index  = write_bucket - base_bucket;
+
+  always_comb begin
+    for (int t = 0; t < TRACKERS; t++) begin
+      write_match[t]  = write_done && !free[t] && tracked[t] == write_bucket;
+      insert_match[t] = refill_insert && !free[t] && tracked[t] == insert_bucket;
+      index[t]        = tracked[t] - base_bucket;
+    end
+
+    claim = '0;
+    if (write_done && write_fresh && write_match == '0) begin
+      if (free[0])
+        claim[0] = 1'b1;
+      else if (free[1])
+        claim[1] = 1'b1;
+      else if (index[0] >= index[1] && write_index < index[0])
+        claim[0] = 1'b1;
+      else if (index[1] > index[0] && write_index < index[1])
+        claim[1] = 1'b1;
+    end
+  end
+
+  // Counts, with refills in flight still counted in their bucket
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      for (int t = 0; t < TRACKERS; t++) begin
+        tracked[t] <= '0;
+        for (int r = 0; r < RANGES; r++)
+          tally[t][r] <= '0;
+      end
+    end else begin
+      for (int t = 0; t < TRACKERS; t++) begin
+        if (claim[t]) begin
+          tracked[t] <= write_bucket;
+          for (int r = 0; r < RANGES; r++)
+            tally[t][r] <= 7'(write_range == RANGE_BITS'(r));
+        end else begin
+          for (int r = 0; r < RANGES; r++)
+            tally[t][r] <= tally[t][r] + 7'(write_match[t] && write_range == RANGE_BITS'(r))
+                                       - 7'(insert_match[t] && insert_range == RANGE_BITS'(r));
+        end
+      end
+    end
+  end
+
+  // Lowest sub-range in use in the lowest bucket
+  logic [TRACKERS-1:0] low_match;
+  logic [RANGES-1:0]   low_occupied;
+
+  always_comb begin
+    low_occupied = '0;
+    for (int t = 0; t < TRACKERS; t++) begin
+      low_match[t] = !free[t] && tracked[t] == low_bucket;
+      if (low_match[t])
+        low_occupied = low_occupied | occupied[t];
+    end
+
+    low_range = '0;
+    for (int r = RANGES - 1; r >= 0; r--)
+      if (low_occupied[r])
+        low_range = RANGE_BITS'(r);
+  end
+
+  assign low_known = |low_match;
+
+endmodule
diff --git a/tb/iller_pifo_tb.sv b/tb/iller_pifo_tb.sv
index 7c6094b..c7be294 100644
--- a/tb/iller_pifo_tb.sv
+++ b/tb/iller_pifo_tb.sv
@@ -2236,6 +2236,8 @@ module iller_pifo_tb;
   int sweep_failed;
   int sweep_errors;
   string sweep_example;
+  localparam int RANDOM_FRONT_DRAWS = 600;
+
   int probe_checked;
   int probe_late;
   int probe_worst;
@@ -2619,6 +2621,61 @@ module iller_pifo_tb;
                1150, send_cycle);
   endtask
 
+  // S12 with random front parts: behind bucket 0, bucket 1 takes up to four
+  // ranks below the probe's, then up to 40 above it in any order, from 1,024
+  // to 2,047. The smaller ranks come first, since a larger rank that leaves
+  // ahead of them takes V past the probe's tag. Flow 56 sends its probe at a
+  // random cycle, and every draw where it held the smallest rank of the slice
+  // is measured.
+  task automatic random_front_probe(int index);
+    int watermark;
+    int below;
+    int count;
+    int probe_rank;
+    int send_cycle;
+    int ranks [$];
+    watermark = 2 << $urandom_range(3);
+    probe_rank = $urandom_range(2000, 1030);
+    below = $urandom_range(4);
+    count = below + $urandom_range(40, 1);
+    send_cycle = $urandom_range(75);
+    for (int k = below; k < count; k++)
+      ranks.push_back($urandom_range(2047, probe_rank + 1));
+    ranks.shuffle();
+    for (int k = 0; k < below; k++)
+      ranks.push_front($urandom_range(probe_rank - 1, 1024));
+    start_probe_case(probe_rank, watermark);
+    foreach (ranks[k])
+      void'(send_packet(0, fresh_flow(), ranks[k] - 3));
+    send_probe($sformatf("S12R draw %0d: %0d ranks, probe %0d, watermark %0d, sent %0d cycles after deq0 starts",
+                         index, count, probe_rank, watermark, send_cycle), probe_rank, send_cycle);
+  endtask
+
+  // Cases that the sub-range counts cannot cover. In the first, rank 1,151
+  // waits behind the 1,900s of S12, in the sub-range of 1,088 to 1,151 that
+  // also holds the probe of 1,150, so the boundary stays at 1,088. In the
+  // second, both counters are taken by buckets 0 and 1 when bucket 2 receives
+  // 2,100 and twenty of 2,900, so bucket 2 becomes the lowest without counts
+  // and its boundary stays at 2,100 until every entry has been refilled. The
+  // probe of 2,150 then waits behind the 2,900s.
+  task automatic shared_range_probe(int watermark, int send_cycle);
+    start_probe_case(1150, watermark);
+    void'(send_packet(0, fresh_flow(), 1097));
+    repeat (20) void'(send_packet(0, fresh_flow(), 1897));
+    void'(send_packet(0, fresh_flow(), 1148));
+    send_probe($sformatf("S12D rank 1150 beside 1151, watermark %0d, sent %0d cycles after deq0 starts", watermark,
+                         send_cycle), 1150, send_cycle);
+  endtask
+
+  task automatic untracked_bucket_probe(int watermark, int send_cycle);
+    start_probe_case(2150, watermark);
+    void'(send_packet(0, fresh_flow(), 1097));
+    void'(send_packet(0, fresh_flow(), 2097));
+    repeat (20) void'(send_packet(0, fresh_flow(), 2897));
+    send_probe($sformatf("S12D rank 2150 in bucket 2, watermark %0d, sent %0d cycles after deq0 starts", watermark,
+                         send_cycle), 2150, send_cycle);
+  endtask
+
   function automatic void reach_watch(int kind, int first, int second, int last);
     reach_kind = kind;
     reach_first = first;
@@ -2925,6 +2982,30 @@ module iller_pifo_tb;
              (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
              probe_checked, "timings at which it held the smallest rank");
 
+    sweep_start();
+    void'($urandom(1212));
+    for (int draw = 0; draw < RANDOM_FRONT_DRAWS; draw++)
+      random_front_probe(draw);
+    $display("REVIEW %s S12R: random front parts in any order: %0d draws, probe held the smallest rank at %0d, %s %0d cycles (limit %0d), late at %0d",
+             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", RANDOM_FRONT_DRAWS, probe_checked, "worst",
+             probe_worst, LATENCY_LIMIT, probe_late);
+
+    sweep_start();
+    for (int watermark = 2; watermark <= 16; watermark *= 2)
+      for (int send = 0; send < 76; send++)
+        shared_range_probe(watermark, send);
+    figure = $sformatf("1,150 beside 1,151 in one sub-range: worst %0d cycles (limit %0d), late at %0d of %0d",
+                       probe_worst, LATENCY_LIMIT, probe_late, probe_checked);
+    failed = sweep_failed != 0 || probe_checked == 0;
+    sweep_start();
+    for (int watermark = 2; watermark <= 16; watermark *= 2)
+      for (int send = 0; send < 76; send++)
+        untracked_bucket_probe(watermark, send);
+    figure = {figure, $sformatf("; 2,150 in a bucket without counts: worst %0d cycles, late at %0d of %0d",
+                                probe_worst, probe_late, probe_checked)};
+    failed = failed || sweep_failed != 0 || probe_checked == 0;
+    $display("REVIEW %s S12D: %s %s", failed ? "FAIL" : "PASS", figure, "timings at which the probe held the smallest rank");
+
     review_decision_cycles();
   endtask
 

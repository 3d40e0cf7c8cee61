// The bucket controller keeps sixteen bucket queues in the four SRAMs behind the window.
// In the cycle after the input register, an enqueue is limited against the bucket base and sent
// either to the window's insert register or to the tail of its bucket, judged against the
// boundary as it will stand once the operation now in the insert stage is done. The boundary
// rises with the refills of the sorted run at the tail of the lowest bucket, and with those of a
// front part that was a whole run before it. Below the
// watermark the head of the lowest nonempty bucket is read, one read a cycle. The read that
// follows the last one of a bucket goes to the next bucket in the same cycle when that one
// holds two entries or more, and otherwise waits for the lower bucket's last insert, so the
// window can run empty while buckets of one entry drain. A direct write into a drained bucket
// passes straight to the insert register. A spill puts the refills still waiting back at the
// head of their bucket, so they leave behind the spilled entry.
module bucket_ctrl
  import slice_pkg::*;
#(
  parameter int WINDOW_DEPTH = 28
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    halt,
  input  logic                    test_enable,

  input  logic                    enq_valid,
  input  entry_t                  enq_entry,
  output logic                    enq_ready,

  input  logic                    cfg_valid,
  input  logic [1:0]              cfg_reg,
  input  logic [5:0]              cfg_value,
  output logic                    cfg_ack,
  output logic                    cfg_accept,
  output logic [3:0]              cfg_width,

  input  rank_t                   vtime_rank,

  output logic                    insert_valid,
  output entry_t                  insert_entry,
  output logic [3:0]              insert_bucket,
  input  logic                    take,
  input  logic                    head_valid,
  input  logic [3:0]              head_bucket,
  input  logic [5:0]              window_count,
  input  entry_t                  last_entry,
  input  logic [3:0]              last_bucket,
  input  logic                    spill_valid,
  input  logic                    spill_is_new,

  output logic [LANES-1:0]        ram_ce,
  output logic [LANES-1:0]        ram_we,
  output logic [LANES-1:0][7:0]   ram_addr,
  output logic [LANES-1:0][63:0]  ram_wdata,
  input  entry_t                  ram_rdata [LANES],

  output logic                    drop_push,
  output logic [NOTICE_WIDTH-1:0] drop_notice,
  input  logic [3:0]              drop_count
);

  // Configuration
  logic [3:0] width;
  logic [5:0] watermark;
  logic       accept_width;
  logic       accept_mark;
  logic       holding;
  logic       config_clk;

  assign accept_width = cfg_valid && cfg_reg == 2'd0 && cfg_value >= 6'd4 && cfg_value <= 6'd14 && !holding;
  assign accept_mark  = cfg_valid && cfg_reg == 2'd1 && cfg_value >= 6'd2 && 32'(cfg_value) <= WINDOW_DEPTH - 4;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!reset_n || accept_width || accept_mark),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // Span of the sixteen buckets, kept beside the width to keep a shifter off the decision
  rank_t span;

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      width     <= 4'd10;
      span      <= (rank_t'(1) << 14) - rank_t'(1);
      watermark <= 6'd16;
    end else begin
      if (accept_width) begin
        width <= cfg_value[3:0];
        span  <= (rank_t'(1) << (5'(cfg_value[3:0]) + 5'd4)) - rank_t'(1);
      end
      if (accept_mark)
        watermark <= cfg_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack    <= 1'b0;
      cfg_accept <= 1'b0;
    end else begin
      cfg_ack    <= cfg_valid;
      cfg_accept <= accept_width || accept_mark;
    end
  end

  assign cfg_width = width;

  // Offset bits that lie past the last bucket
  logic [RANK_WIDTH-2:0] high_mask;

  assign high_mask = ~span[RANK_WIDTH-2:0];

  // Bucket base, and the moved base that arriving ranks are limited against in its last phase
  rank_t      base;
  logic [3:0] base_bucket;
  rank_t      base_next;
  logic [3:0] base_bucket_next;
  logic       base_apply;
  rank_t      base_limit;
  logic [3:0] bucket_limit;

  assign base_limit   = base_apply ? base_next : base;
  assign bucket_limit = base_apply ? base_bucket_next : base_bucket;

  // Insert stage registers
  logic       insert_refill;
  logic       direct_valid;
  entry_t     direct_entry;
  logic [3:0] direct_bucket;

  // Bucket queues
  logic [5:0]         head  [BUCKETS];
  logic [6:0]         count [BUCKETS];
  rank_t              least [BUCKETS];
  logic [BUCKETS-1:0] full;
  logic [BUCKETS-1:0] occupied;
  logic [BUCKETS-1:0] nonempty;

  // Lowest nonempty bucket and the boundary. The lowest bucket holds a front part and behind it
  // a sorted run, and the boundary lies at or below every rank of both. A front part that was a
  // whole run of its own is known to be sorted too.
  logic       low_valid;
  logic [3:0] low_bucket;
  logic [3:0] next_up;
  rank_t      boundary;
  rank_t      run_tail;
  rank_t      run_floor;
  logic [6:0] front_count;
  logic       front_sorted;

  assign next_up = low_bucket + 4'd1;

  // Refills in flight
  logic [2:0]       inflight;
  logic [3:0]       refill_bucket;
  logic             switched;
  logic [LANES-1:0] lane_busy;
  logic             bypass_busy;
  entry_t           bypass_data;
  logic [2:0]       queue_count;
  logic [6:0]       count_put;
  logic [5:0]       head_put;
  logic             crowded;

  // Refills put back by a spill. A refill read from the spill buffer took the place of its
  // write, which is redone from the bypass register in the next cycle.
  logic             put_back;
  logic             restore_valid;
  logic [5:0]       restore_slot;

  // Store register and spill buffer
  logic                    store_valid;
  logic [1:0]              store_lane;
  logic [7:0]              store_addr;
  entry_t                  store_data;
  logic [BUFFER_DEPTH-1:0] pool_valid;
  logic [1:0]              pool_lane [BUFFER_DEPTH];
  logic [7:0]              pool_addr [BUFFER_DEPTH];
  entry_t                  pool_data [BUFFER_DEPTH];

  // A bucket keeps the slots of its refills waiting in the queue, so that a spill can put them
  // back. The queue only ever holds refills of one bucket.
  assign count_put = count[refill_bucket] + 7'(queue_count);
  assign head_put  = head[refill_bucket] - 6'(queue_count);
  assign crowded   = queue_count != 3'd0 && count_put[6];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      full[b]     = count[b][6] || (crowded && refill_bucket == 4'(b));
      occupied[b] = count[b] != 7'd0;
      nonempty[b] = occupied[b] || (inflight != 3'd0 && refill_bucket == 4'(b)) || (switched && low_bucket == 4'(b));
    end
  end

  // Arriving enqueue, limited against the base
  rank_t      enq_rank;
  rank_t      enq_offset;
  logic       behind;
  logic       beyond;
  rank_t      limited_rank;
  entry_t     limited_entry;
  logic [3:0] enq_bucket;

  assign enq_rank      = rank_of(enq_entry);
  assign enq_offset    = enq_rank - base_limit;
  assign behind        = enq_offset[RANK_WIDTH-1];
  assign beyond        = !behind && |(enq_offset[RANK_WIDTH-2:0] & high_mask);
  assign limited_rank  = behind ? base_limit : beyond ? base_limit + span : enq_rank;
  assign limited_entry = {enq_entry[60] || beyond, limited_rank, enq_entry[39:0]};
  assign enq_bucket    = behind ? bucket_limit : beyond ? bucket_limit - 4'd1 : bucket_of(enq_rank, width);

  // A raised rank equals the base and a lowered one the clamp, so each compare against a
  // queued rank is taken from the raw rank and fixed up, in parallel with the limiting.
  function automatic logic arrives_below(rank_t rank, logic raised, logic lowered, rank_t floor, rank_t threshold);
    if (lowered)
      return 1'b0;
    if (raised)
      return threshold != floor;
    return rank_less(rank, threshold);
  endfunction

  // Write options of the insert stage: direct write, new entry spilled, last entry spilled.
  // Each is worked out from registers, and the window's late compare only picks one.
  localparam int DIRECT = 0;
  localparam int NEW    = 1;
  localparam int LAST   = 2;

  logic [3:0] option_bucket [3];
  entry_t     option_entry  [3];
  rank_t      option_rank   [3];
  logic [2:0] option_full;
  logic [2:0] option_below;
  logic [2:0] option_at_low;
  logic [2:0] option_under;
  rank_t      option_least  [3];
  logic [5:0] option_slot   [3];
  logic [2:0] option_pick;

  assign option_bucket[DIRECT] = direct_bucket;
  assign option_entry[DIRECT]  = direct_entry;
  assign option_bucket[NEW]    = insert_bucket;
  assign option_entry[NEW]     = insert_entry;
  assign option_bucket[LAST]   = last_bucket;
  assign option_entry[LAST]    = last_entry;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      logic [3:0] index;
      index            = option_bucket[x] - base_bucket;
      option_rank[x]   = rank_of(option_entry[x]);
      option_full[x]   = full[option_bucket[x]];
      option_below[x]  = index < low_bucket - base_bucket;
      option_at_low[x] = option_bucket[x] == low_bucket;
      option_under[x]  = rank_less(option_rank[x], boundary);
      option_least[x]  = !nonempty[option_bucket[x]] || rank_less(option_rank[x], least[option_bucket[x]])
                       ? option_rank[x] : least[option_bucket[x]];
      option_slot[x]   = x == DIRECT ? head[option_bucket[x]] + count[option_bucket[x]][5:0]
                                     : head[option_bucket[x]] - 6'd1
                                       - (option_bucket[x] == refill_bucket ? 6'(queue_count) : 6'd0);
    end
  end

  assign option_pick[DIRECT] = direct_valid;
  assign option_pick[NEW]    = !direct_valid && spill_is_new;
  assign option_pick[LAST]   = !direct_valid && !spill_is_new;

  // Chosen bucket write, or drop
  logic       write_request;
  logic [3:0] write_bucket;
  entry_t     write_entry;
  rank_t      write_rank;
  logic       write_full;
  logic       write_done;
  logic       write_below;
  logic       write_at_low;
  logic       write_under;
  rank_t      write_least;
  logic [5:0] write_slot;

  always_comb begin
    write_bucket = '0;
    write_entry  = '0;
    write_rank   = '0;
    write_full   = 1'b0;
    write_below  = 1'b0;
    write_at_low = 1'b0;
    write_under  = 1'b0;
    write_least  = '0;
    write_slot   = '0;
    for (int x = 0; x < 3; x++)
      if (option_pick[x]) begin
        write_bucket = option_bucket[x];
        write_entry  = option_entry[x];
        write_rank   = option_rank[x];
        write_full   = option_full[x];
        write_below  = option_below[x];
        write_at_low = option_at_low[x];
        write_under  = option_under[x];
        write_least  = option_least[x];
        write_slot   = option_slot[x];
      end
  end

  assign write_request = direct_valid || spill_valid;
  assign write_done    = write_request && !write_full;
  assign drop_push     = write_request && write_full;
  assign drop_notice   = notice_of(write_entry);

  // A spill that is written, for the next enqueue's decision
  logic spill_kept;

  assign spill_kept = spill_valid && !(spill_is_new ? option_full[NEW] : option_full[LAST]);

  // Last refill of the lowest bucket inserted this cycle. After a switch the refill in the
  // insert stage is always the last one of the lowest bucket, and no write can reach that
  // bucket in the same cycle.
  logic empties;

  assign empties = insert_valid && insert_refill && low_valid && count[low_bucket] == 7'd0
                && !(direct_valid && direct_bucket == low_bucket)
                && (switched || (inflight == 3'd1 && refill_bucket == low_bucket));

  // Buckets that can become the lowest when it empties: the bucket that the refill moved on
  // to, or else the next occupied bucket as it stood a cycle ago, the write of the last cycle
  // and the direct write of this one
  localparam int CANDIDATES = 3;

  logic                  next_valid;
  logic [3:0]            next_bucket;
  logic                  recent_valid;
  logic [3:0]            recent_bucket;
  rank_t                 recent_least;

  logic [CANDIDATES-1:0] candidate_valid;
  logic [3:0]            candidate_bucket [CANDIDATES];
  rank_t                 candidate_least  [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_match;
  logic [CANDIDATES-1:0] candidate_first;
  logic [6:0]            candidate_count  [CANDIDATES];
  logic [3:0]            chosen_bucket;
  rank_t                 empty_boundary;
  logic [6:0]            chosen_count;

  assign candidate_valid[0]  = switched || (next_valid && next_bucket != low_bucket);
  assign candidate_bucket[0] = switched ? refill_bucket : next_bucket;
  assign candidate_least[0]  = least[candidate_bucket[0]];
  assign candidate_valid[1]  = recent_valid && recent_bucket != low_bucket;
  assign candidate_bucket[1] = recent_bucket;
  assign candidate_least[1]  = recent_least;
  assign candidate_valid[2]  = direct_valid && !full[direct_bucket] && direct_bucket != low_bucket;
  assign candidate_bucket[2] = direct_bucket;
  assign candidate_least[2]  = rank_of(direct_entry);

  always_comb begin
    logic [3:0] index [CANDIDATES];
    for (int k = 0; k < CANDIDATES; k++) begin
      index[k]           = candidate_bucket[k] - base_bucket;
      candidate_count[k] = count[candidate_bucket[k]];
    end

    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_match[k] = candidate_valid[k];
      for (int j = 0; j < CANDIDATES; j++)
        if (j != k && candidate_valid[j] && index[j] < index[k])
          candidate_match[k] = 1'b0;
    end

    // Least rank among the matches, lowest number on a tie
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_first[k] = candidate_match[k];
      for (int j = 0; j < CANDIDATES; j++)
        if (j < k && candidate_match[j] && !rank_less(candidate_least[k], candidate_least[j]))
          candidate_first[k] = 1'b0;
        else if (j > k && candidate_match[j] && rank_less(candidate_least[j], candidate_least[k]))
          candidate_first[k] = 1'b0;
    end

    chosen_bucket  = '0;
    empty_boundary = '0;
    chosen_count   = '0;
    for (int k = 0; k < CANDIDATES; k++)
      if (candidate_first[k]) begin
        chosen_bucket  = candidate_bucket[k];
        empty_boundary = candidate_least[k];
        chosen_count   = candidate_count[k];
      end
  end

  // Window or bucket
  logic                  below_boundary;
  logic                  below_last;
  logic                  below_insert;
  logic [CANDIDATES-1:0] below_candidate;
  logic                  open_now;
  logic                  open_after_spill;
  logic                  open_after_empty;
  logic                  to_window;
  logic                  enq_to_window;

  assign below_boundary = arrives_below(enq_rank, behind, beyond, base_limit, boundary);
  assign below_last     = arrives_below(enq_rank, behind, beyond, base_limit, option_rank[LAST]);
  assign below_insert   = arrives_below(enq_rank, behind, beyond, base_limit, option_rank[NEW]);

  assign open_now         = !low_valid || below_boundary;
  assign open_after_spill = open_now && (below_last || below_insert);

  always_comb begin
    open_after_empty = 1'b1;
    for (int k = 0; k < CANDIDATES; k++) begin
      below_candidate[k] = arrives_below(enq_rank, behind, beyond, base_limit, candidate_least[k]);
      if (candidate_match[k] && !below_candidate[k])
        open_after_empty = 1'b0;
    end
  end

  assign to_window = spill_kept ? open_after_spill
                   : empties ? open_after_empty
                   : open_now;
  assign enq_to_window = enq_valid && to_window;

  // Lane and source of every refill read in flight, oldest first
  logic [1:0]              queue_lane [REFILL_LIMIT];
  logic [REFILL_LIMIT-1:0] queue_bypass;
  logic [1:0]              queue_read;
  logic [1:0]              queue_write;

  // Refill into the insert register, from the queue or passed through from a direct write
  logic       full_next;
  logic       insert_free;
  logic       pop;
  logic       pass;
  logic [3:0] pass_bucket;
  logic       take_refill;
  entry_t     refill_entry;

  assign full_next = (32'(window_count) == WINDOW_DEPTH && (!take || insert_valid))
                  || (32'(window_count) == WINDOW_DEPTH - 1 && insert_valid && !take);
  assign insert_free  = !halt && !full_next && !enq_to_window;
  assign pop          = insert_free && queue_count != 3'd0;
  assign take_refill  = pop || pass;
  assign refill_entry = !pop ? direct_entry
                      : queue_bypass[queue_read] ? bypass_data : ram_rdata[queue_lane[queue_read]];

  always_ff @(posedge clk) begin
    if (!reset_n || halt) begin
      insert_valid <= 1'b0;
      direct_valid <= 1'b0;
    end else begin
      insert_valid <= enq_to_window || take_refill;
      direct_valid <= enq_valid && !to_window;
    end
  end

  always_ff @(posedge clk) begin
    insert_refill <= !enq_to_window;
    insert_entry  <= enq_to_window ? limited_entry : refill_entry;
    insert_bucket <= enq_to_window ? enq_bucket : pop ? refill_bucket : pass_bucket;
    direct_entry  <= limited_entry;
    direct_bucket <= enq_bucket;
  end

  // Read slots of the lowest bucket and of the one above it. A bucket whose direct write
  // lands this cycle is read from the write itself.
  logic                    pop_lane_free;
  logic [LANES-1:0]        lane_free;
  logic                    bypass_free;
  logic [5:0]              slot_of     [2];
  logic [1:0]              lane_of     [2];
  logic [7:0]              addr_of     [2];
  logic [1:0]              stocked;
  logic [1:0]              from_direct;
  logic [1:0]              from_store;
  logic [BUFFER_DEPTH-1:0] from_pool   [2];
  logic [1:0]              from_buffer;
  logic [1:0]              slot_free;

  assign pop_lane_free = pop && !queue_bypass[queue_read];
  assign bypass_free   = !bypass_busy || (pop && queue_bypass[queue_read]);

  // A lane popped this cycle can be read again, since its SRAM output changes only at the edge
  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_free[k] = !lane_busy[k] || (pop_lane_free && queue_lane[queue_read] == 2'(k));
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [3:0] bucket;
      bucket         = c == 0 ? low_bucket : next_up;
      slot_of[c]     = head[bucket];
      lane_of[c]     = slot_of[c][1:0];
      addr_of[c]     = {bucket, slot_of[c][5:2]};
      stocked[c]     = occupied[bucket];
      from_direct[c] = !occupied[bucket] && direct_valid && direct_bucket == bucket && !full[bucket];
      from_store[c]  = store_valid && store_lane == lane_of[c] && store_addr == addr_of[c];
      for (int j = 0; j < BUFFER_DEPTH; j++)
        from_pool[c][j] = pool_valid[j] && pool_lane[j] == lane_of[c] && pool_addr[j] == addr_of[c];
      from_buffer[c] = from_direct[c] || from_store[c] || |from_pool[c];
      slot_free[c]   = from_buffer[c] ? bypass_free : lane_free[lane_of[c]];
    end
  end

  // Refill reads: from the lowest bucket, from the bucket above it in the cycle after a switch,
  // and a switch itself, which reads the bucket above while the last refill of the lowest is
  // taken into the insert register. A switch waits for two entries above, so that the bucket
  // above cannot empty before the next occupied bucket has been found.
  logic                    refill_need;
  logic                    pass_ready;
  logic                    last_leaving;
  logic                    normal_read;
  logic                    switch_read;
  logic                    use_next;
  logic                    read_issue;
  logic                    read_direct;
  logic                    read_store;
  logic [BUFFER_DEPTH-1:0] read_pool;
  logic                    read_hit;
  logic [1:0]              read_lane;
  logic [7:0]              read_addr;
  logic [3:0]              read_bucket;
  logic [LANES-1:0]        sram_read;

  assign refill_need = 7'(window_count) + 7'(inflight) < 7'(watermark);

  // The direct write is the next entry of its bucket once nothing is queued ahead of it
  assign pass_bucket = switched ? next_up : low_bucket;
  assign pass_ready  = refill_need && low_valid && queue_count == 3'd0 && inflight < 3'(REFILL_LIMIT)
                    && (switched ? from_direct[1] : from_direct[0] && (inflight == 3'd0 || refill_bucket == low_bucket));
  assign pass        = insert_free && pass_ready;

  assign normal_read = !halt && !pass && refill_need && low_valid && inflight < 3'(REFILL_LIMIT)
                    && (switched ? stocked[1] || from_direct[1]
                                 : (stocked[0] || from_direct[0]) && (inflight == 3'd0 || refill_bucket == low_bucket));

  assign last_leaving = (pop && queue_count == 3'd1 && refill_bucket == low_bucket
                         && !(direct_valid && direct_bucket == low_bucket))
                     || (pass && !switched);

  assign switch_read = !halt && refill_need && low_valid && !switched && last_leaving
                    && 3'(inflight) + 3'(pass) < 3'(REFILL_LIMIT)
                    && !occupied[low_bucket] && low_bucket - base_bucket != 4'd15 && count[next_up][6:1] != 6'd0
                    && !(enq_valid && !to_window && enq_bucket == low_bucket);

  assign use_next    = switched || switch_read;
  assign read_issue  = use_next ? (normal_read || switch_read) && slot_free[1] : normal_read && slot_free[0];
  assign read_direct = use_next ? from_direct[1] : from_direct[0];
  assign read_store  = use_next ? from_store[1] : from_store[0];
  assign read_pool   = use_next ? from_pool[1] : from_pool[0];
  assign read_hit    = use_next ? from_buffer[1] : from_buffer[0];
  assign read_lane   = use_next ? lane_of[1] : lane_of[0];
  assign read_addr   = use_next ? addr_of[1] : addr_of[0];
  assign read_bucket = use_next ? next_up : low_bucket;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      sram_read[k] = read_issue && !read_hit && read_lane == 2'(k);
  end

  // Store register to SRAM or spill buffer
  logic store_live;
  logic store_to_ram;
  logic store_to_pool;

  assign store_live    = store_valid && !(read_issue && read_store);
  assign store_to_ram  = store_live && !sram_read[store_lane];
  assign store_to_pool = store_live && sram_read[store_lane];

  always_ff @(posedge clk) begin
    if (!reset_n)
      store_valid <= 1'b0;
    else
      store_valid <= write_done && !(read_issue && read_direct) && !pass;
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      store_lane <= write_slot[1:0];
      store_addr <= {write_bucket, write_slot[5:2]};
      store_data <= write_entry;
    end
  end

  // Spill buffer drain, one entry a lane on every lane that no read or store takes. The choice
  // is made from registers alone, so the write data never waits for the read decision.
  logic [LANES-1:0]        store_on;
  logic [LANES-1:0]        drain_has;
  logic [2:0]              drain_pick [LANES];
  logic [LANES-1:0]        drain_go;
  logic [BUFFER_DEPTH-1:0] drained;
  logic [BUFFER_DEPTH-1:0] push_here;
  logic [3:0]              pool_count;
  logic                    pool_push;
  logic [1:0]              push_lane;
  logic [7:0]              push_addr;
  entry_t                  push_data;

  // A restore write takes the buffer in the cycle after a spill, when no read can push a store
  assign pool_push = store_to_pool || restore_valid;
  assign push_lane = restore_valid ? restore_slot[1:0] : store_lane;
  assign push_addr = restore_valid ? {refill_bucket, restore_slot[5:2]} : store_addr;
  assign push_data = restore_valid ? bypass_data : store_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      store_on[k]   = store_valid && store_lane == 2'(k);
      drain_has[k]  = 1'b0;
      drain_pick[k] = '0;
      for (int j = BUFFER_DEPTH - 1; j >= 0; j--)
        if (pool_valid[j] && pool_lane[j] == 2'(k)) begin
          drain_has[k]  = 1'b1;
          drain_pick[k] = 3'(j);
        end
      drain_go[k] = drain_has[k] && !store_on[k] && !sram_read[k];
    end

    drained = '0;
    for (int k = 0; k < LANES; k++)
      if (drain_go[k])
        drained[drain_pick[k]] = 1'b1;

    push_here = '0;
    for (int j = BUFFER_DEPTH - 1; j >= 0; j--)
      if (!pool_valid[j]) begin
        push_here    = '0;
        push_here[j] = pool_push;
      end

    pool_count = '0;
    for (int j = 0; j < BUFFER_DEPTH; j++)
      pool_count = pool_count + 4'(pool_valid[j]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pool_valid <= '0;
    end else begin
      for (int j = 0; j < BUFFER_DEPTH; j++) begin
        if (push_here[j])
          pool_valid[j] <= 1'b1;
        else if ((read_issue && read_pool[j]) || drained[j])
          pool_valid[j] <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < BUFFER_DEPTH; j++) begin : gen_pool
    logic       pool_clk;
    logic [1:0] lane_q;
    logic [7:0] addr_q;
    entry_t     data_q;

    clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (push_here[j]),
      .test_enable (test_enable),
      .gated_clk   (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
      lane_q <= push_lane;
      addr_q <= push_addr;
      data_q <= push_data;
    end

    assign pool_lane[j] = lane_q;
    assign pool_addr[j] = addr_q;
    assign pool_data[j] = data_q;
  end

  // SRAM ports
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ram_ce[k]    = sram_read[k] || (store_on[k] && store_to_ram) || drain_go[k];
      ram_we[k]    = !sram_read[k] && ((store_on[k] && store_to_ram) || drain_go[k]);
      ram_addr[k]  = sram_read[k] ? read_addr : store_on[k] ? store_addr : pool_addr[drain_pick[k]];
      ram_wdata[k] = {3'b000, store_on[k] ? store_data : pool_data[drain_pick[k]]};
    end
  end

  // Refill queue and the SRAM read data that it holds. A spill finds no refill in the insert
  // register, so every refill in flight is in the queue and is put back.
  assign put_back = spill_valid && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight    <= '0;
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      lane_busy   <= '0;
      bypass_busy <= 1'b0;
      switched    <= 1'b0;
    end else if (put_back) begin
      inflight    <= '0;
      queue_read  <= queue_write;
      queue_count <= '0;
      lane_busy   <= '0;
      bypass_busy <= 1'b0;
      switched    <= 1'b0;
    end else begin
      inflight    <= inflight + 3'(read_issue) + 3'(pass) - 3'(insert_valid && insert_refill);
      queue_count <= queue_count + 3'(read_issue) - 3'(pop);
      switched    <= switch_read && read_issue;
      if (read_issue)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;

      // A lane's read data stays at its SRAM output until the refill has left the queue
      for (int k = 0; k < LANES; k++) begin
        if (sram_read[k])
          lane_busy[k] <= 1'b1;
        else if (pop_lane_free && queue_lane[queue_read] == 2'(k))
          lane_busy[k] <= 1'b0;
      end

      if (read_issue && read_hit)
        bypass_busy <= 1'b1;
      else if (pop && queue_bypass[queue_read])
        bypass_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      queue_lane[queue_write]   <= read_lane;
      queue_bypass[queue_write] <= read_hit;
    end
    if (read_issue)
      refill_bucket <= read_bucket;
    else if (pass)
      refill_bucket <= pass_bucket;
  end

  // A refill whose slot still waits in a write takes it from there
  entry_t pool_hit_data;
  logic   bypass_clk;

  always_comb begin
    pool_hit_data = '0;
    for (int j = 0; j < BUFFER_DEPTH; j++)
      if (read_pool[j])
        pool_hit_data = pool_hit_data | pool_data[j];
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (read_issue && read_hit),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= read_direct ? direct_entry : read_store ? store_data : pool_hit_data;
  end

  // Slot of a refill from the spill buffer that is put back, by its place in the queue
  logic [5:0] bypass_slot;

  always_comb begin
    bypass_slot = '0;
    for (int i = 0; i < REFILL_LIMIT; i++) begin
      logic [1:0] place;
      place = 2'(i) - queue_read;
      if (queue_bypass[i] && 3'(place) < queue_count)
        bypass_slot = head_put + 6'(place);
    end
  end

  // No read follows a spill in the next cycle, since the window is still full, so no store
  // needs the spill buffer then and the restore write goes there
  always_ff @(posedge clk) begin
    if (!reset_n)
      restore_valid <= 1'b0;
    else
      restore_valid <= put_back && bypass_busy;
  end

  always_ff @(posedge clk) begin
    if (put_back)
      restore_slot <= bypass_slot;
  end

  // Bucket pointers and counts
  logic [BUCKETS-1:0] read_here;
  logic [BUCKETS-1:0] write_here;
  logic [BUCKETS-1:0] spill_here;
  logic [BUCKETS-1:0] back_here;
  logic [6:0]         count_back [BUCKETS];
  logic [5:0]         head_back  [BUCKETS];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      logic [2:0] chosen_here;
      for (int x = 0; x < 3; x++)
        chosen_here[x] = option_pick[x] && !option_full[x] && option_bucket[x] == 4'(b);
      read_here[b]  = (read_issue && read_bucket == 4'(b)) || (pass && pass_bucket == 4'(b));
      write_here[b] = write_request && |chosen_here;
      spill_here[b] = spill_valid && (chosen_here[NEW] || chosen_here[LAST]);
      back_here[b]  = put_back && refill_bucket == 4'(b);
    end
  end

  // Pointers with the refills put back
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      count_back[b] = back_here[b] ? count_put : count[b];
      head_back[b]  = back_here[b] ? head_put : head[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < BUCKETS; b++) begin
        head[b]  <= '0;
        count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        count[b] <= count_back[b] + 7'(write_here[b]) - 7'(read_here[b]);
        head[b]  <= head_back[b] + 6'(read_here[b]) - 6'(spill_here[b]);
      end
    end
  end

  // Smallest rank written to each bucket since it was last empty
  for (genvar b = 0; b < BUCKETS; b++) begin : gen_least
    logic  least_clk;
    rank_t least_q;

    clock_gate u_least_gate (
      .clk         (clk),
      .enable      (write_here[b]),
      .test_enable (test_enable),
      .gated_clk   (least_clk)
    );

    always_ff @(posedge least_clk) begin
      least_q <= write_least;
    end

    assign least[b] = least_q;
  end

  // Lowest nonempty bucket and boundary
  logic       refill_insert;
  logic       direct_sorted;
  logic [6:0] queued_low;
  logic [6:0] front_spilled;
  logic       rise_capped;
  rank_t      rise_rank;

  assign refill_insert = insert_valid && insert_refill;
  assign direct_sorted = !rank_less(rank_of(direct_entry), run_tail);

  // A spill puts the refills in flight back behind itself, so it adds only itself to the front
  // part. After a spill no refill of another bucket is in flight.
  assign queued_low    = count[low_bucket] + 7'(inflight);
  assign front_spilled = front_count + 7'd1;

  // A rise stops at an enqueue for this bucket now being decided. That entry was judged against
  // the boundary as it stood and may go to the tail, where the next decision must still see it.
  // Enqueues for other buckets are left out, so that the boundary never falls below the lowest
  // bucket and no tail write can land below that bucket while its refills are in flight.
  assign rise_capped = enq_valid && enq_bucket == low_bucket && below_insert;
  assign rise_rank   = rise_capped ? limited_rank : option_rank[NEW];

  // A refill from a sorted front part raises the boundary as far as the run's first rank. Both
  // compares against that rank are made beside the enqueue's own, to keep them off its path.
  logic  floor_capped;
  rank_t front_rise;

  assign floor_capped = rise_capped ? !arrives_below(enq_rank, behind, beyond, base_limit, run_floor)
                                    : !rank_less(option_rank[NEW], run_floor);
  assign front_rise   = floor_capped ? run_floor : rise_rank;

  // A spill at or below the boundary goes ahead of a sorted front part and keeps it sorted
  logic spill_sorted;

  assign spill_sorted = front_count == 7'd0 || (front_sorted && !rank_less(boundary, write_rank));

  // Every count here may run high, which only holds the boundary down for longer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_valid <= 1'b0;

    // A bucket that becomes the lowest starts with all of its entries in the front part, since
    // its order was not followed while it lay above. A read, a pass and a write of this cycle
    // are decided late, so each is counted as if it happened.
    end else if (empties) begin
      low_valid    <= |candidate_valid;
      low_bucket   <= chosen_bucket;
      boundary     <= empty_boundary;
      run_tail     <= empty_boundary;
      front_count  <= chosen_count + 7'(inflight) + 7'd3;
      front_sorted <= 1'b0;
    end else if (write_done && (!low_valid || write_below)) begin
      low_valid   <= 1'b1;
      low_bucket  <= write_bucket;
      boundary    <= write_rank;
      run_tail    <= write_rank;
      front_count <= '0;
    end else if (low_valid) begin

      // Spill to the head. Without a front part the run keeps its own floor.
      if (write_done && write_at_low && !direct_valid) begin
        front_count  <= front_spilled;
        front_sorted <= spill_sorted;
        if (front_count == 7'd0)
          run_floor <= boundary;
        if (write_under)
          boundary <= write_rank;

      // Tail write below the run's tail, which starts a new run. The old run alone stays sorted.
      end else if (write_done && write_at_low && !direct_sorted) begin
        front_count  <= queued_low;
        front_sorted <= front_count == 7'd0;
        run_tail     <= write_rank;
        run_floor    <= write_rank;

      // Tail write that extends the run, and refill inserts
      end else begin
        if (write_done && write_at_low)
          run_tail <= write_rank;
        if (refill_insert && front_count == 7'd0)
          boundary <= rise_rank;
        else if (refill_insert) begin
          front_count <= front_count - 7'd1;
          if (front_sorted)
            boundary <= front_rise;
        end
      end
    end
  end

  // Next occupied bucket above the lowest, and the write of the last cycle that it misses
  logic [BUCKETS-1:0] rotated;
  logic [3:0]         low_index;
  logic [3:0]         next_index;
  logic               next_found;

  assign low_index = low_bucket - base_bucket;

  always_comb begin
    next_found = 1'b0;
    next_index = '0;
    for (int i = 0; i < BUCKETS; i++)
      rotated[i] = occupied[4'(i) + base_bucket] && 4'(i) > low_index;
    for (int i = BUCKETS - 1; i >= 0; i--)
      if (rotated[i]) begin
        next_found = 1'b1;
        next_index = 4'(i);
      end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid   <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      next_valid   <= next_found && low_valid;
      recent_valid <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    next_bucket   <= next_index + base_bucket;
    recent_bucket <= write_bucket;
    recent_least  <= write_least;
  end

  // The base follows the lowest of V, the head, the lowest bucket and the entries on their way
  // in, over four cycles: the step is found, its span is shifted into place, the moved base is
  // added up, and then the base moves. Every entry decided in the middle two cycles is checked
  // against the step, and in the last cycle the arriving entry is limited against the moved
  // base already.
  logic [1:0] base_phase;
  logic [3:0] step;
  logic [3:0] step_found;
  rank_t      step_span;
  logic [3:0] enq_index;
  logic       step_blocked;
  logic       blocked;

  function automatic logic [4:0] lower(logic [4:0] a, logic [4:0] b);
    return a < b ? a : b;
  endfunction

  logic [4:0] index_of [5];

  always_comb begin
    index_of[0] = {1'b0, bucket_of(vtime_rank, width) - base_bucket};
    index_of[1] = head_valid ? {1'b0, head_bucket - base_bucket} : 5'd16;
    index_of[2] = low_valid ? {1'b0, low_bucket - base_bucket} : 5'd16;
    index_of[3] = insert_valid ? {1'b0, insert_bucket - base_bucket} : 5'd16;
    index_of[4] = direct_valid ? {1'b0, direct_bucket - base_bucket} : 5'd16;
    step_found  = 4'(lower(lower(index_of[0], index_of[1]), lower(index_of[2], lower(index_of[3], index_of[4]))));
  end

  assign enq_index    = behind ? 4'd0 : enq_bucket - base_bucket;
  assign step_blocked = (enq_valid && enq_index < step)
                     || (insert_valid && insert_bucket - base_bucket < step)
                     || (direct_valid && direct_bucket - base_bucket < step)
                     || (low_valid && low_bucket - base_bucket < step)
                     || (head_valid && head_bucket - base_bucket < step);

  always_ff @(posedge clk) begin
    if (!reset_n || accept_width) begin
      base_phase <= 2'd0;
      base_apply <= 1'b0;
    end else begin
      base_phase <= base_phase == 2'd0 && step_found == 4'd0 ? 2'd0 : base_phase + 2'd1;
      base_apply <= base_phase == 2'd2 && !blocked && !step_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (base_phase == 2'd0)
      step <= step_found;
    if (base_phase == 2'd1) begin
      step_span <= rank_t'(step) << width;
      blocked   <= step_blocked;
    end
    if (base_phase == 2'd2) begin
      base_next        <= base + step_span;
      base_bucket_next <= base_bucket + step;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base        <= '0;
      base_bucket <= '0;
    end else if (accept_width) begin
      base        <= vtime_rank & ~((rank_t'(1) << cfg_value[3:0]) - rank_t'(1));
      base_bucket <= bucket_of(vtime_rank, cfg_value[3:0]);
    end else if (base_apply) begin
      base        <= base_next;
      base_bucket <= base_bucket_next;
    end
  end

  // Anything queued or on its way blocks a width change
  always_comb begin
    holding = enq_valid || insert_valid || direct_valid || window_count != 6'd0 || inflight != 3'd0
           || store_valid || pool_valid != '0 || |occupied;
  end

  // Ready, with room kept for the enqueues already in the input and insert stages
  logic [3:0] drop_reserved;
  logic [3:0] pool_reserved;

  assign drop_reserved = drop_count + 4'(insert_valid && !insert_refill) + 4'(direct_valid) + 4'(enq_valid);
  assign pool_reserved = pool_count + 4'(pool_push);

  always_ff @(posedge clk) begin
    if (!reset_n)
      enq_ready <= 1'b0;
    else
      enq_ready <= !halt && drop_reserved <= 4'd3 && pool_reserved <= 4'd3;
  end

`ifndef SYNTHESIS
  // Checks wait for a reset to have acted, since a random start state means nothing
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (checking)
  );

  // Refill latency bound, restarted by every enqueue that takes the insert port
  int refill_wait;

  always_ff @(posedge clk) begin
    if (!reset_n || halt || !refill_need || !low_valid || insert_valid
        || (inflight == 3'd0 && count[low_bucket] == 7'd0))
      refill_wait <= 0;
    else
      refill_wait <= refill_wait + 1;
  end

  always_ff @(posedge clk) begin
    if (checking && !halt) begin
      assert (refill_wait < 5)
        else $error("refill not inserted within 5 cycles of the window falling below the watermark");
      assert (!(pool_push && pool_valid == '1))
        else $error("spill buffer overflow");
      assert (!(store_to_pool && restore_valid))
        else $error("store and restore write into the spill buffer in one cycle");
      assert (!(direct_valid && spill_valid))
        else $error("direct write and spill in one cycle");
      assert (!(spill_valid && inflight != queue_count))
        else $error("spill while a refill is outside the queue");
      assert (!(restore_valid && (read_issue || pass)))
        else $error("refill read in the cycle of a restore write");
      assert (!(spill_valid && insert_refill))
        else $error("refill insert spilled");
      assert (!(switched && write_done && write_bucket == low_bucket))
        else $error("write to the lowest bucket after its reads moved on");
      assert (!(direct_valid && write_done && low_valid && write_at_low && write_under))
        else $error("tail write below the boundary of the lowest bucket");
      assert (!(direct_valid && write_done && low_valid && write_below))
        else $error("tail write to a bucket below the lowest");
      if (take_refill)
        assert (((rank_of(refill_entry) - base) >> (5'(width) + 5'd4)) == '0)
          else $error("refilled rank outside the buckets");
    end
  end

  // Shadow of the ranks in every bucket and in flight. The boundary must stay at or below each
  // rank of the lowest bucket and of the refills read from it, because an enqueue below the
  // boundary overtakes them all.
  typedef struct {
    rank_t      rank;
    logic [3:0] bucket;
  } flight_t;

  rank_t   shadow [BUCKETS][$];
  flight_t flight [$];

  always @(posedge clk) begin
    if (!reset_n || halt) begin
      for (int b = 0; b < BUCKETS; b++)
        shadow[b].delete();
      flight.delete();
    end else begin
      if (checking && low_valid) begin
        for (int i = 0; i < shadow[low_bucket].size(); i++)
          assert (!rank_less(shadow[low_bucket][i], boundary))
            else $error("boundary %0d above rank %0d in bucket %0d", boundary, shadow[low_bucket][i], low_bucket);
        for (int i = 0; i < flight.size(); i++)
          if (flight[i].bucket == low_bucket)
            assert (!rank_less(flight[i].rank, boundary))
              else $error("boundary %0d above refill %0d in flight", boundary, flight[i].rank);
      end

      // Refills are inserted in read order
      if (insert_valid && insert_refill) begin
        if (checking)
          assert (flight.size() != 0 && flight[0].rank == rank_of(insert_entry))
            else $error("refill %0d inserted out of read order", rank_of(insert_entry));
        if (flight.size() != 0)
          void'(flight.pop_front());
      end

      // Refills put back, then writes, then the reads of the cycle, a pass ahead of the read it
      // goes with. A spill needs a full window and a read a window below the watermark, so they
      // never meet.
      if (checking)
        assert (!(spill_valid && (read_issue || pass)))
          else $error("refill read in the cycle of a spill");
      if (put_back)
        while (flight.size() != 0) begin
          flight_t back;
          back = flight.pop_back();
          shadow[back.bucket].push_front(back.rank);
        end
      for (int b = 0; b < BUCKETS; b++) begin
        if (spill_here[b])
          shadow[b].push_front(write_rank);
        else if (write_here[b])
          shadow[b].push_back(write_rank);
      end
      if (pass)
        flight.push_back('{shadow[pass_bucket].pop_front(), pass_bucket});
      if (read_issue)
        flight.push_back('{shadow[read_bucket].pop_front(), read_bucket});
    end
  end
`endif

endmodule

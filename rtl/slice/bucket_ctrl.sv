// The bucket controller keeps sixteen bucket queues in the four SRAMs behind the window.
// In the cycle after the input register, an enqueue is limited against the bucket base and sent
// either to the window's insert register or to the tail of its bucket, judged against the
// boundary as it will stand once the operation now in the insert stage is done. Below the
// watermark the head of the lowest nonempty bucket is read, one read a cycle, and the refill
// takes the insert register in any cycle that no enqueue needs it. Writes pass a store register
// on their way to the SRAMs and wait in the spill buffer while a refill read holds their SRAM.
module bucket_ctrl
  import slice_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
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
  input  logic                    take,
  input  logic                    head_valid,
  input  rank_t                   head_rank,
  input  logic [5:0]              window_count,
  input  entry_t                  last_entry,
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

  assign accept_width = cfg_valid && cfg_reg == 2'd0 && cfg_value >= 6'd4 && cfg_value <= 6'd15 && !holding;
  assign accept_mark  = cfg_valid && cfg_reg == 2'd1 && cfg_value >= 6'd2 && 32'(cfg_value) <= WINDOW_DEPTH - 4;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!reset_n || accept_width || accept_mark),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      width     <= 4'd10;
      watermark <= 6'd16;
    end else begin
      if (accept_width)
        width <= cfg_value[3:0];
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

  // Span of the sixteen buckets, and the offset bits that lie past it
  rank_t                 span;
  logic [RANK_WIDTH-2:0] high_mask;

  assign span = (rank_t'(1) << (5'(width) + 5'd4)) - rank_t'(1);
  assign high_mask = ~span[RANK_WIDTH-2:0];

  // Bucket base
  rank_t      base;
  logic [3:0] base_bucket;

  // Insert stage registers
  logic       insert_refill;
  logic [3:0] insert_bucket;
  logic       direct_valid;
  entry_t     direct_entry;
  logic [3:0] direct_bucket;

  // Bucket queues
  logic [5:0]         head  [BUCKETS];
  logic [6:0]         count [BUCKETS];
  rank_t              least [BUCKETS];
  logic [BUCKETS-1:0] full;
  logic [BUCKETS-1:0] nonempty;

  // Lowest nonempty bucket and the boundary
  logic       low_valid;
  logic [3:0] low_bucket;
  rank_t      boundary;

  // Refills in flight
  logic [2:0]              inflight;
  logic [3:0]              refill_bucket;
  logic [LANES-1:0]        lane_busy;
  logic                    bypass_busy;
  entry_t                  bypass_data;

  // Store register and spill buffer
  logic                    store_valid;
  logic [1:0]              store_lane;
  logic [7:0]              store_addr;
  entry_t                  store_data;
  logic [BUFFER_DEPTH-1:0] pool_valid;
  logic [1:0]              pool_lane [BUFFER_DEPTH];
  logic [7:0]              pool_addr [BUFFER_DEPTH];
  entry_t                  pool_data [BUFFER_DEPTH];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      full[b]     = count[b][6];
      nonempty[b] = count[b] != 7'd0 || (inflight != 3'd0 && refill_bucket == 4'(b));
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
  assign enq_offset    = enq_rank - base;
  assign behind        = enq_offset[RANK_WIDTH-1];
  assign beyond        = !behind && |(enq_offset[RANK_WIDTH-2:0] & high_mask);
  assign limited_rank  = behind ? base : beyond ? base + span : enq_rank;
  assign limited_entry = {enq_entry[60] || beyond, limited_rank, enq_entry[39:0]};
  assign enq_bucket    = behind ? base_bucket : beyond ? base_bucket - 4'd1 : bucket_of(enq_rank, width);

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
  assign option_bucket[LAST]   = bucket_of(rank_of(last_entry), width);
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
                                     : head[option_bucket[x]] - 6'd1;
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

  // Last refill of the lowest bucket inserted this cycle
  logic empties;

  assign empties = insert_valid && insert_refill && inflight == 3'd1 && low_valid
                && refill_bucket == low_bucket && count[low_bucket] == 7'd0
                && !(direct_valid && direct_bucket == low_bucket);

  // Buckets that can become the lowest when it empties: the next nonempty bucket as it stood
  // two cycles ago, the writes of the last two cycles, and this cycle's direct write
  localparam int CANDIDATES = 4;

  logic                  second_valid;
  logic [3:0]            second_bucket;
  rank_t                 second_least;
  logic [1:0]            recent_valid;
  logic [3:0]            recent_bucket [2];
  rank_t                 recent_least  [2];

  logic [CANDIDATES-1:0] candidate_valid;
  logic [3:0]            candidate_bucket [CANDIDATES];
  rank_t                 candidate_least  [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_match;
  logic [CANDIDATES-1:0] candidate_first;
  logic [3:0]            chosen_bucket;
  rank_t                 empty_boundary;

  assign candidate_valid[0]  = second_valid;
  assign candidate_bucket[0] = second_bucket;
  assign candidate_least[0]  = second_least;
  assign candidate_valid[1]  = recent_valid[0] && recent_bucket[0] != low_bucket;
  assign candidate_bucket[1] = recent_bucket[0];
  assign candidate_least[1]  = recent_least[0];
  assign candidate_valid[2]  = recent_valid[1] && recent_bucket[1] != low_bucket;
  assign candidate_bucket[2] = recent_bucket[1];
  assign candidate_least[2]  = recent_least[1];
  assign candidate_valid[3]  = direct_valid && !full[direct_bucket] && direct_bucket != low_bucket;
  assign candidate_bucket[3] = direct_bucket;
  assign candidate_least[3]  = rank_of(direct_entry);

  always_comb begin
    logic [3:0] index [CANDIDATES];
    for (int k = 0; k < CANDIDATES; k++)
      index[k] = candidate_bucket[k] - base_bucket;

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
    for (int k = 0; k < CANDIDATES; k++)
      if (candidate_first[k]) begin
        chosen_bucket  = candidate_bucket[k];
        empty_boundary = candidate_least[k];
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

  assign below_boundary = arrives_below(enq_rank, behind, beyond, base, boundary);
  assign below_last     = arrives_below(enq_rank, behind, beyond, base, option_rank[LAST]);
  assign below_insert   = arrives_below(enq_rank, behind, beyond, base, option_rank[NEW]);

  assign open_now         = !low_valid || below_boundary;
  assign open_after_spill = open_now && (below_last || below_insert);

  always_comb begin
    open_after_empty = 1'b1;
    for (int k = 0; k < CANDIDATES; k++) begin
      below_candidate[k] = arrives_below(enq_rank, behind, beyond, base, candidate_least[k]);
      if (candidate_match[k] && !below_candidate[k])
        open_after_empty = 1'b0;
    end
  end

  assign to_window     = spill_kept ? open_after_spill : empties ? open_after_empty : open_now;
  assign enq_to_window = enq_valid && to_window;

  // Lane and source of every refill read in flight, oldest first
  logic [1:0]              queue_lane [REFILL_LIMIT];
  logic [REFILL_LIMIT-1:0] queue_bypass;
  logic [1:0]              queue_read;
  logic [1:0]              queue_write;
  logic [2:0]              queue_count;

  // Refill into the insert register
  logic   full_next;
  logic   take_refill;
  entry_t refill_entry;

  assign full_next = (32'(window_count) == WINDOW_DEPTH && (!take || insert_valid))
                  || (32'(window_count) == WINDOW_DEPTH - 1 && insert_valid && !take);
  assign take_refill  = !halt && queue_count != 3'd0 && !full_next && !enq_to_window;
  assign refill_entry = queue_bypass[queue_read] ? bypass_data : ram_rdata[queue_lane[queue_read]];

  always_ff @(posedge clk) begin
    if (!reset_n || halt) begin
      insert_valid <= 1'b0;
      direct_valid  <= 1'b0;
    end else begin
      insert_valid <= enq_to_window || take_refill;
      direct_valid  <= enq_valid && !to_window;
    end
  end

  always_ff @(posedge clk) begin
    insert_refill <= !enq_to_window;
    insert_entry  <= enq_to_window ? limited_entry : refill_entry;
    insert_bucket <= enq_to_window ? enq_bucket : refill_bucket;
    direct_entry   <= limited_entry;
    direct_bucket  <= enq_bucket;
  end

  // Refill read
  logic                    refill_need;
  logic [5:0]              read_slot;
  logic [1:0]              read_lane;
  logic [7:0]              read_addr;
  logic                    read_ok;
  logic                    hit_store;
  logic [BUFFER_DEPTH-1:0] hit_pool;
  logic                    hit;
  logic                    read_issue;
  logic [LANES-1:0]        sram_read;

  assign refill_need = 7'(window_count) + 7'(inflight) < 7'(watermark);
  assign read_slot   = head[low_bucket];
  assign read_lane   = read_slot[1:0];
  assign read_addr   = {low_bucket, read_slot[5:2]};
  assign read_ok     = !halt && refill_need && low_valid && count[low_bucket] != 7'd0
                    && (inflight == 3'd0 || refill_bucket == low_bucket)
                    && inflight < 3'(REFILL_LIMIT);
  assign hit_store   = store_valid && store_lane == read_lane && store_addr == read_addr;

  always_comb begin
    for (int j = 0; j < BUFFER_DEPTH; j++)
      hit_pool[j] = pool_valid[j] && pool_lane[j] == read_lane && pool_addr[j] == read_addr;
  end

  assign hit        = hit_store || |hit_pool;
  assign read_issue = read_ok && (hit ? !bypass_busy : !lane_busy[read_lane]);

  always_comb begin
    for (int k = 0; k < LANES; k++)
      sram_read[k] = read_issue && !hit && read_lane == 2'(k);
  end

  // Store register to SRAM or spill buffer
  logic store_live;
  logic store_to_ram;
  logic store_to_pool;

  assign store_live    = store_valid && !(read_issue && hit_store);
  assign store_to_ram  = store_live && !sram_read[store_lane];
  assign store_to_pool = store_live && sram_read[store_lane];

  always_ff @(posedge clk) begin
    if (!reset_n)
      store_valid <= 1'b0;
    else
      store_valid <= write_done;
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      store_lane <= write_slot[1:0];
      store_addr <= {write_bucket, write_slot[5:2]};
      store_data <= write_entry;
    end
  end

  // Spill buffer drain, one entry a cycle on a lane left free
  logic [LANES-1:0]        lane_taken;
  logic [BUFFER_DEPTH-1:0] drain_ready;
  logic                    drain_valid;
  logic [2:0]              drain_index;
  logic [BUFFER_DEPTH-1:0] push_here;
  logic [3:0]              pool_count;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_taken[k] = sram_read[k] || (store_to_ram && store_lane == 2'(k));

    for (int j = 0; j < BUFFER_DEPTH; j++)
      drain_ready[j] = pool_valid[j] && !(read_issue && hit_pool[j]) && !lane_taken[pool_lane[j]];

    drain_valid = |drain_ready;
    drain_index = '0;
    for (int j = BUFFER_DEPTH - 1; j >= 0; j--)
      if (drain_ready[j])
        drain_index = 3'(j);

    push_here = '0;
    for (int j = BUFFER_DEPTH - 1; j >= 0; j--)
      if (!pool_valid[j]) begin
        push_here    = '0;
        push_here[j] = store_to_pool;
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
        else if ((read_issue && hit_pool[j]) || (drain_valid && drain_index == 3'(j)))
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
      lane_q <= store_lane;
      addr_q <= store_addr;
      data_q <= store_data;
    end

    assign pool_lane[j] = lane_q;
    assign pool_addr[j] = addr_q;
    assign pool_data[j] = data_q;
  end

  // SRAM ports
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ram_ce[k]    = 1'b0;
      ram_we[k]    = 1'b0;
      ram_addr[k]  = pool_addr[drain_index];
      ram_wdata[k] = {3'b000, pool_data[drain_index]};
      if (sram_read[k]) begin
        ram_ce[k]   = 1'b1;
        ram_addr[k] = read_addr;
      end else if (store_to_ram && store_lane == 2'(k)) begin
        ram_ce[k]    = 1'b1;
        ram_we[k]    = 1'b1;
        ram_addr[k]  = store_addr;
        ram_wdata[k] = {3'b000, store_data};
      end else if (drain_valid && pool_lane[drain_index] == 2'(k)) begin
        ram_ce[k] = 1'b1;
        ram_we[k] = 1'b1;
      end
    end
  end

  // Refill queue and the SRAM read data that it holds
  logic pop;
  logic pop_lane_free;

  assign pop           = take_refill;
  assign pop_lane_free = pop && !queue_bypass[queue_read];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight     <= '0;
      queue_read   <= '0;
      queue_write  <= '0;
      queue_count  <= '0;
      lane_busy    <= '0;
      bypass_busy  <= 1'b0;
    end else begin
      inflight    <= inflight + 3'(read_issue) - 3'(insert_valid && insert_refill);
      queue_count <= queue_count + 3'(read_issue) - 3'(pop);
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

      if (read_issue && hit)
        bypass_busy <= 1'b1;
      else if (pop && queue_bypass[queue_read])
        bypass_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      queue_lane[queue_write]   <= read_lane;
      queue_bypass[queue_write] <= hit;
      refill_bucket             <= low_bucket;
    end
  end

  // A refill whose slot still waits in the store register or the spill buffer takes it from there
  entry_t pool_hit_data;
  logic   bypass_clk;

  always_comb begin
    pool_hit_data = '0;
    for (int j = 0; j < BUFFER_DEPTH; j++)
      if (hit_pool[j])
        pool_hit_data = pool_hit_data | pool_data[j];
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (read_issue && hit),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= hit_store ? store_data : pool_hit_data;
  end

  // Bucket pointers and counts
  logic [BUCKETS-1:0] read_here;
  logic [BUCKETS-1:0] write_here;
  logic [BUCKETS-1:0] spill_here;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      logic [2:0] chosen_here;
      for (int x = 0; x < 3; x++)
        chosen_here[x] = option_pick[x] && !option_full[x] && option_bucket[x] == 4'(b);
      read_here[b]  = read_issue && low_bucket == 4'(b);
      write_here[b] = write_request && |chosen_here;
      spill_here[b] = spill_valid && (chosen_here[NEW] || chosen_here[LAST]);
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
        count[b] <= count[b] + 7'(write_here[b]) - 7'(read_here[b]);
        head[b]  <= head[b] + 6'(read_here[b]) - 6'(spill_here[b]);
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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_valid <= 1'b0;
    end else if (empties) begin
      low_valid  <= |candidate_valid;
      low_bucket <= chosen_bucket;
      boundary   <= empty_boundary;
    end else if (write_done) begin
      if (!low_valid || write_below) begin
        low_valid  <= 1'b1;
        low_bucket <= write_bucket;
        boundary   <= write_rank;
      end else if (write_at_low && write_under) begin
        boundary <= write_rank;
      end
    end
  end

  // Next nonempty bucket above the lowest, found over two cycles
  logic [BUCKETS-1:0] above;
  logic [3:0]         above_first;
  logic [3:0]         above_base;
  logic               above_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUCKETS; i++)
      above[i] <= nonempty[4'(i) + base_bucket] && 4'(i) > low_bucket - base_bucket;
    above_base <= base_bucket;
  end

  always_comb begin
    above_first = '0;
    for (int i = BUCKETS - 1; i >= 0; i--)
      if (above[i])
        above_first = 4'(i);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_valid  <= 1'b0;
      second_valid <= 1'b0;
      recent_valid <= '0;
    end else begin
      above_valid  <= low_valid;
      second_valid <= above_valid && |above;
      recent_valid <= {recent_valid[0], write_done};
    end
  end

  always_ff @(posedge clk) begin
    second_bucket    <= above_first + above_base;
    second_least     <= least[above_first + above_base];
    recent_bucket[0] <= write_bucket;
    recent_least[0]  <= write_least;
    recent_bucket[1] <= recent_bucket[0];
    recent_least[1]  <= recent_least[0];
  end

  // The base follows the lowest of V, the head, the buckets and the entries on their way in.
  // The step found in one cycle is taken in the next, unless an entry then in the input or
  // insert stage would fall behind it, so the base moves at most every other cycle.
  logic [3:0] step;
  logic [3:0] step_found;
  logic [3:0] enq_index;
  logic       step_blocked;
  rank_t      step_span;

  function automatic logic [4:0] lower(logic [4:0] a, logic [4:0] b);
    return a < b ? a : b;
  endfunction

  logic [4:0] index_of [5];

  always_comb begin
    index_of[0] = {1'b0, bucket_of(vtime_rank, width) - base_bucket};
    index_of[1] = head_valid ? {1'b0, bucket_of(head_rank, width) - base_bucket} : 5'd16;
    index_of[2] = low_valid ? {1'b0, low_bucket - base_bucket} : 5'd16;
    index_of[3] = insert_valid ? {1'b0, insert_bucket - base_bucket} : 5'd16;
    index_of[4] = direct_valid ? {1'b0, direct_bucket - base_bucket} : 5'd16;
    step_found  = 4'(lower(lower(index_of[0], index_of[1]), lower(index_of[2], lower(index_of[3], index_of[4]))));
  end

  assign enq_index    = behind ? 4'd0 : enq_bucket - base_bucket;
  assign step_blocked = (enq_valid && enq_index < step) || (insert_valid && insert_bucket - base_bucket < step)
                     || (direct_valid && direct_bucket - base_bucket < step) || (low_valid && low_bucket - base_bucket < step);
  assign step_span    = rank_t'(step) << width;

  always_ff @(posedge clk) begin
    if (!reset_n || accept_width)
      step <= '0;
    else
      step <= step != 4'd0 ? 4'd0 : step_found;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base        <= '0;
      base_bucket <= '0;
    end else if (accept_width) begin
      base        <= vtime_rank & ~((rank_t'(1) << cfg_value[3:0]) - rank_t'(1));
      base_bucket <= bucket_of(vtime_rank, cfg_value[3:0]);
    end else if (step != 4'd0 && !step_blocked) begin
      base        <= base + step_span;
      base_bucket <= base_bucket + step;
    end
  end

  // Anything queued or on its way blocks a width change
  always_comb begin
    holding = enq_valid || insert_valid || direct_valid || window_count != 6'd0 || inflight != 3'd0
           || store_valid || pool_valid != '0;
    for (int b = 0; b < BUCKETS; b++)
      if (count[b] != 7'd0)
        holding = 1'b1;
  end

  // Ready, with room kept for the enqueues already in the input and insert stages
  logic [3:0] drop_reserved;
  logic [3:0] pool_reserved;

  assign drop_reserved = drop_count + 4'(insert_valid && !insert_refill) + 4'(direct_valid) + 4'(enq_valid);
  assign pool_reserved = pool_count + 4'(store_to_pool);

  always_ff @(posedge clk) begin
    if (!reset_n)
      enq_ready <= 1'b0;
    else
      enq_ready <= !halt && drop_reserved <= 4'd3 && pool_reserved <= 4'd3;
  end

`ifndef SYNTHESIS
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
    if (reset_n && !halt) begin
      assert (refill_wait < 5)
        else $error("refill not inserted within 5 cycles of the window falling below the watermark");
      assert (!(store_to_pool && pool_valid == '1))
        else $error("spill buffer overflow");
      assert (!(direct_valid && spill_valid))
        else $error("direct write and spill in one cycle");
      assert (!(spill_valid && insert_refill))
        else $error("refill insert spilled");
      if (take_refill)
        assert (((rank_of(refill_entry) - base) >> (5'(width) + 5'd4)) == '0)
          else $error("refilled rank outside the buckets");
    end
  end
`endif

endmodule

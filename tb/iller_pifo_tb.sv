// Self-checking testbench of iller_pifo, one run per +test=NAME
`timescale 1ns / 1ps

module iller_pifo_tb;
  import iller_pifo_model_pkg::*;
  import iller_pifo_tb_pkg::*;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int INIT_CYCLES_MIN = 130;
  localparam int INIT_CYCLES_MAX = 170;
  localparam int LANE_QUEUE_LIMIT = 3;
  localparam int HELD_ENTRIES = 3;
  localparam int BUCKET_SLOTS = 64;
  localparam int BUFFER_SLOTS = 8;
  localparam int SLICE_FILL = HELD_ENTRIES + WINDOW_DEPTH + BUCKET_SLOTS;
  localparam int CASE_PRINT_LIMIT = 4;
  localparam real TCK_PERIOD_NS = 40.0;
  // A full BIST run is given as about 2,600 cycles, so the bench allows 200 more
  localparam int BIST_CYCLES_LIMIT = 2800;

  // Clocks and resets
  real period_ns = 0.0;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic trst_n;

  // Block ports
  logic [3:0] enq_valid;
  logic [3:0] enq_ready;
  logic [63:0] enq_desc [4];
  logic [3:0] deq_valid;
  logic [3:0] deq_ready;
  logic [59:0] deq_entry [4];
  logic drop_valid;
  logic [9:0] drop_flow;
  logic [13:0] drop_length;
  logic [15:0] drop_handle;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  iller_pifo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq0_valid  (enq_valid[0]),
    .enq0_ready  (enq_ready[0]),
    .enq0_desc   (enq_desc[0]),
    .enq1_valid  (enq_valid[1]),
    .enq1_ready  (enq_ready[1]),
    .enq1_desc   (enq_desc[1]),
    .enq2_valid  (enq_valid[2]),
    .enq2_ready  (enq_ready[2]),
    .enq2_desc   (enq_desc[2]),
    .enq3_valid  (enq_valid[3]),
    .enq3_ready  (enq_ready[3]),
    .enq3_desc   (enq_desc[3]),
    .deq0_valid  (deq_valid[0]),
    .deq0_ready  (deq_ready[0]),
    .deq0_entry  (deq_entry[0]),
    .deq1_valid  (deq_valid[1]),
    .deq1_ready  (deq_ready[1]),
    .deq1_entry  (deq_entry[1]),
    .deq2_valid  (deq_valid[2]),
    .deq2_ready  (deq_ready[2]),
    .deq2_entry  (deq_entry[2]),
    .deq3_valid  (deq_valid[3]),
    .deq3_ready  (deq_ready[3]),
    .deq3_entry  (deq_entry[3]),
    .drop_valid  (drop_valid),
    .drop_flow   (drop_flow),
    .drop_length (drop_length),
    .drop_handle (drop_handle),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  iller_pifo_model model;
  random_source random;
  string test_name;
  longint cycle = 0;
  bit judging = 0;
  int reset_edges = 0;
  longint release_cycle = 0;
  bit waiting_init = 0;
  bit scramble = 0;
  bit bist_closed = 0;
  bit bist_watch = 0;
  bit bist_ports_closed = 0;
  bit automatic_latency = 0;
  bit rotating = 0;
  bit [64:0] lane_queue [4][$];
  bit presented [4];
  int ready_mode [4];
  int ready_percent [4];
  int lane_ready_run [4];
  longint last_drop_cycle = -1000;
  longint enq_transfers = 0;
  longint deq_transfers = 0;
  longint drop_transfers = 0;
  bit logging = 0;
  bit tracing = 0;
  int deq_log [4][$];
  longint deq_log_cycle [4][$];
  int drop_log [$];
  bit drop_slices_logging = 0;
  int drop_slice_log [$];
  int rank_log [int];
  int old_slice_followers [$];
  int bist_started [$];
  longint enq_cycle_of [int];
  event update_entered;
  int case_errors;
  int example_checks;
  string case_rules [$];
  string failed_names [$];
  string failed_rules [$];

  // Spill buffer reach, counted only where the order check binds its probe
  bit reach_counted = 0;
  int reach_deep_cycles = 0;
  int reach_six_cycles = 0;
  int reach_deepest = 0;
  int reach_restores = 0;

  function automatic void error(string message);
    model.error(message);
  endfunction

  // Clocks
  initial begin
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // TCK runs with a phase that never lines up with clk
  initial begin
    #7.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Port monitor
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (judging && reset_edges >= 2)
        check_reset_outputs();
    end else begin
      reset_edges = 0;
      if (judging)
        sample_ports();
    end
    for (int lane = 0; lane < 4; lane++)
      if (presented[lane] && lane_queue[lane].size() > 0 && !lane_queue[lane][0][64])
        void'(lane_queue[lane].pop_front());
  end

  function automatic void check_reset_outputs();
    if (enq_ready !== 4'b0000 || deq_valid !== 4'b0000 || drop_valid !== 1'b0)
      error($sformatf("in reset: enq_ready %b deq_valid %b drop_valid %b, all must be 0", enq_ready, deq_valid, drop_valid));
  endfunction

  function automatic void sample_ports();
    bit [3:0] enq_fire;
    bit [3:0] deq_fire;
    packet_record dropped;
    int slice_hits [4];
    int bank_hits [8];
    bit congested;

    // Flow initialization
    if (waiting_init) begin
      if (enq_ready !== 4'b0000 && cycle - release_cycle < INIT_CYCLES_MIN)
        error($sformatf("enq_ready %b only %0d cycles after rst_n rose, before flow initialization could finish", enq_ready, cycle - release_cycle));
      if (enq_ready === 4'b1111)
        waiting_init = 0;
      else if (cycle - release_cycle > INIT_CYCLES_MAX) begin
        error($sformatf("enq_ready still %b %0d cycles after rst_n rose", enq_ready, cycle - release_cycle));
        waiting_init = 0;
      end
    end
    if (bist_closed && (enq_ready !== 4'b0000 || deq_valid !== 4'b0000))
      error($sformatf("during BIST: enq_ready %b deq_valid %b, all must be 0", enq_ready, deq_valid));

    // Once BIST has closed the ports, only rst_n opens them again
    if (bist_watch) begin
      if (enq_ready === 4'b0000)
        bist_ports_closed = 1;
      else if (bist_ports_closed)
        error($sformatf("enq_ready %b after a BIST run, before rst_n was asserted", enq_ready));
    end

    // Transfers of this edge
    foreach (slice_hits[s])
      slice_hits[s] = 0;
    foreach (bank_hits[b])
      bank_hits[b] = 0;
    congested = (drop_valid === 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      enq_fire[lane] = presented[lane] && lane_queue[lane].size() > 0 && lane_queue[lane][0][64] && enq_ready[lane] === 1'b1;
      if (presented[lane] && lane_queue[lane].size() > 0 && lane_queue[lane][0][64] && enq_ready[lane] !== 1'b1)
        congested = 1;
      if (enq_ready[lane] === 1'b1)
        lane_ready_run[lane]++;
      else
        lane_ready_run[lane] = 0;
      // Flow writes read their bank too
      if (enq_fire[lane] && lane_queue[lane][0][63:62] <= 2'd1) begin
        int flow;
        flow = int'(lane_queue[lane][0][61:52]);
        if (lane_queue[lane][0][63:62] == 2'd0)
          slice_hits[model.shadow_slice[flow]]++;
        bank_hits[flow_bank(flow)]++;
      end
    end
    foreach (slice_hits[s])
      if (slice_hits[s] > 1)
        congested = 1;

    // The lane that loses its bank holds up the next descriptor of its pipe
    foreach (bank_hits[b])
      if (bank_hits[b] > 1)
        congested = 1;
    for (int s = 0; s < 4; s++)
      deq_fire[s] = deq_valid[s] === 1'b1 && deq_ready[s] === 1'b1;
    model.observe_cycle(deq_valid, deq_ready, drop_valid === 1'b1, congested);

    // Dequeues and drops
    for (int s = 0; s < 4; s++) begin
      if (deq_fire[s]) begin
        if (tracing)
          $display("%0d deq%0d handle %0d flow %0d rank 0x%05h", cycle, s, deq_entry[s][15:0], deq_entry[s][39:30], deq_entry[s][59:40]);
        void'(model.dequeue(s, deq_entry[s]));
        deq_transfers++;
        if (logging) begin
          deq_log[s].push_back(int'(deq_entry[s][15:0]));
          deq_log_cycle[s].push_back(cycle);
          rank_log[int'(deq_entry[s][15:0])] = int'(deq_entry[s][59:40]);
        end
      end
    end
    if (drop_valid === 1'b1) begin
      if (tracing)
        $display("%0d drop handle %0d flow %0d", cycle, drop_handle, drop_flow);
      dropped = model.drop(int'(drop_flow), int'(drop_length), int'(drop_handle));
      if (drop_slices_logging && dropped != null)
        drop_slice_log.push_back(dropped.slice);
      drop_transfers++;
      last_drop_cycle = cycle;
      if (logging)
        drop_log.push_back(int'(drop_handle));
    end

    // Enqueues
    for (int lane = 0; lane < 4; lane++) begin
      if (enq_fire[lane]) begin
        bit [63:0] descriptor;
        packet_record packet;
        int flow;
        int target;
        bit quiet;
        descriptor = lane_queue[lane][0][63:0];
        if (tracing)
          $display("%0d enq%0d kind %0d flow %0d length %0d handle %0d", cycle, lane, descriptor[63:62],
                   descriptor[61:52], descriptor[51:38], descriptor[37:22]);
        flow = int'(descriptor[61:52]);
        target = model.shadow_slice[flow];
        quiet = descriptor[63:62] == 2'd0 && automatic_latency &&
                model.outstanding_in_slice(target) == 0 && slice_hits[target] == 1 &&
                bank_hits[flow_bank(flow)] == 1 && model.slices[target].ready_run >= 12 &&
                cycle - last_drop_cycle > 16 && lane_ready_run[lane] >= 8 &&
                cycle - model.flow_write_cycle[flow] > 8 && model.congestion_between(cycle - 16, cycle) == 0;
        packet = model.enqueue(lane, descriptor);
        if (packet != null) begin
          enq_cycle_of[packet.handle] = cycle;
          if (quiet)
            model.arm_latency(packet, 1);
        end
        enq_transfers++;
        void'(lane_queue[lane].pop_front());
      end
    end
    model.process();
  endfunction

  // Input drivers, a quarter period after the edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    for (int lane = 0; lane < 4; lane++) begin
      if (scramble) begin
        presented[lane] = 0;
        enq_valid[lane] = random.chance(50);
        enq_desc[lane] = random.next();
      end else if (rotating || lane_queue[lane].size() > 0) begin
        if (lane_queue[lane].size() == 0)
          lane_queue[lane].push_back({1'b1, rotating_descriptor(lane)});
        presented[lane] = 1;
        enq_valid[lane] = lane_queue[lane][0][64];
        enq_desc[lane] = lane_queue[lane][0][63:0];
      end else begin
        presented[lane] = 0;
        enq_valid[lane] = 1'b0;
        enq_desc[lane] = '0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (scramble)
        deq_ready[s] = random.chance(50);
      else if (ready_mode[s] == READY_LOW)
        deq_ready[s] = 1'b0;
      else if (ready_mode[s] == READY_HIGH)
        deq_ready[s] = 1'b1;
      else
        deq_ready[s] = random.chance(ready_percent[s]);
    end
  end

  // Stimulus tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send(int lane, bit [63:0] descriptor);
    lane_queue[lane].push_back({1'b1, descriptor});
  endfunction

  function automatic void send_idle(int lane, int count);
    repeat (count) lane_queue[lane].push_back({1'b0, 64'd0});
  endfunction

  function automatic int send_packet(int lane, int flow, int length);
    int handle;
    handle = model.next_handle();
    send(lane, packet_descriptor(flow, length, handle));
    return handle;
  endfunction

  function automatic void set_ready(int mode, int percent = 100);
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = mode;
      ready_percent[s] = percent;
    end
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_empty(int limit = 4000);
    int waited;
    waited = 0;
    while (!lanes_empty() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!lanes_empty())
      error($sformatf("lanes still hold descriptors after %0d cycles", limit));
  endtask

  // Every accepted packet must leave, on deq or on drop
  task automatic drain(int limit = 6000);
    int waited;
    set_ready(READY_HIGH);
    wait_lanes_empty(limit);
    waited = 0;
    while (model.outstanding_total() > 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (model.outstanding_total() > 0) begin
      int shown;
      shown = 0;
      foreach (model.outstanding[handle]) begin
        if (shown < 8)
          error($sformatf("handle %0d (flow %0d, slice %0d, enqueued in cycle %0d) never left", handle,
                          model.outstanding[handle].flow, model.outstanding[handle].slice, model.outstanding[handle].enqueue_cycle));
        shown++;
      end
      error($sformatf("%0d packets still queued after draining for %0d cycles", model.outstanding_total(), limit));
      model.outstanding.delete();
    end
    wait_cycles(20);
  endtask

  // rst_n falls between clock edges and stays low for a whole number of periods
  task automatic core_reset(int low_cycles = 4, bit clear_lanes = 1, bit wait_ready = 1);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    bist_watch = 0;
    bist_ports_closed = 0;
    model.reset();
    if (clear_lanes)
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].delete();
    #(period_ns * low_cycles);
    rst_n = 1'b1;
    release_cycle = cycle;
    waiting_init = 1;
    judging = 1;
    if (wait_ready)
      wait_init_done();
  endtask

  task automatic wait_init_done();
    int waited;
    waited = 0;
    while (waiting_init && waited < INIT_CYCLES_MAX + 20) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic write_slice(int lane, int slice, int register_number, int value);
    send(lane, slice_write_descriptor(slice, register_number, value));
    wait_lanes_empty();
    wait_cycles(40);
  endtask

  function automatic void clear_logs();
    for (int s = 0; s < 4; s++) begin
      deq_log[s].delete();
      deq_log_cycle[s].delete();
    end
    drop_log.delete();
    rank_log.delete();
  endfunction

  function automatic int log_position(int slice, int handle);
    foreach (deq_log[slice][i])
      if (deq_log[slice][i] == handle)
        return i;
    return -1;
  endfunction

  // Packets must leave one slice in exactly this order
  function automatic void expect_sequence(string name, int slice, int handles [$]);
    int position;
    int previous;
    previous = -1;
    foreach (handles[i]) begin
      position = log_position(slice, handles[i]);
      if (position < 0) begin
        error($sformatf("%s: handle %0d never left deq%0d", name, handles[i], slice));
        return;
      end
      if (position <= previous) begin
        error($sformatf("%s: handle %0d left deq%0d out of order (place %0d of %0d expected after place %0d)",
                        name, handles[i], slice, position, i, previous));
        return;
      end
      previous = position;
    end
  endfunction

  // Entries of one slice that left after a cycle by which all were queued
  // must leave in bucket order. The first HELD_ENTRIES of them may have left
  // the slice earlier, into the held deq port, so they are skipped.
  function automatic void expect_bucket_order(string name, int slice, int width, longint since);
    int seen;
    int previous;
    seen = 0;
    previous = -1;
    for (int i = 0; i < deq_log[slice].size(); i++) begin
      int handle;
      if (deq_log_cycle[slice][i] < since)
        continue;
      seen++;
      if (seen <= HELD_ENTRIES)
        continue;
      handle = deq_log[slice][i];
      if (previous >= 0 && (rank_log[handle] >> width) < (rank_log[previous] >> width)) begin
        error($sformatf("%s: handle %0d (rank %0d, bucket %0d) left deq%0d after handle %0d (rank %0d, bucket %0d)",
                        name, handle, rank_log[handle], rank_log[handle] >> width, slice, previous,
                        rank_log[previous], rank_log[previous] >> width));
        return;
      end
      previous = handle;
    end
  endfunction

  function automatic bit was_dropped(int handle);
    foreach (drop_log[i])
      if (drop_log[i] == handle)
        return 1;
    return 0;
  endfunction

  // A held deq port takes up to three entries, so once a slice whose ranks
  // all fall in one bucket has been sent SLICE_FILL entries, the bucket is full
  // and at most HELD_ENTRIES of them have been dropped.
  task automatic fill_slice(int lane, int flow, int length, int count, string name);
    longint drops_before;
    drops_before = drop_transfers;
    repeat (count) void'(send_packet(lane, flow, length));
    wait_lanes_empty();
    wait_cycles(40);
    if (drop_transfers - drops_before > HELD_ENTRIES)
      error($sformatf("%s: %0d drops while %0d packets of flow %0d filled the slice to %0d entries", name,
                      drop_transfers - drops_before, count, flow, SLICE_FILL));
  endtask

  // Where ranks spread over several buckets the fill overshoots and waits
  // for its first drop.
  task automatic fill_until_drop(int lane, int flow, int length, int count, string name);
    longint drops_before;
    drops_before = drop_transfers;
    repeat (count + 8) void'(send_packet(lane, flow, length));
    wait_lanes_empty();
    wait_cycles(40);
    if (drop_transfers == drops_before)
      error($sformatf("%s: %0d packets of flow %0d filled no bucket", name, count + 8, flow));
  endtask

  function automatic void expect_drop(string name, int handle);
    if (!was_dropped(handle))
      error($sformatf("%s: handle %0d was written to a full bucket but not dropped", name, handle));
  endfunction

  // Test access port
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_state();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit out;
    bit [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001)
      error($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_data(input int length, input bit [31:0] value_in, output bit [31:0] value_out);
    bit out;
    value_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value_in[i], out);
      value_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    -> update_entered;
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic check_idcode(string when);
    bit [31:0] value;
    tap_data(32, 32'h0, value);
    if (value !== 32'h0000_0001)
      error($sformatf("%s: IDCODE read 0x%08h, expected 0x00000001", when, value));
  endtask

  task automatic check_bypass(string when);
    bit [31:0] value;
    tap_data(9, 32'h0b5, value);
    if (value[8:0] !== {8'hb5, 1'b0})
      error($sformatf("%s: bypass returned 0x%03h, expected 0x16a", when, value[8:0]));
  endtask

  task automatic trst_pulse(real length_ns = TCK_PERIOD_NS);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Traffic generators
  function automatic int random_length(int small_percent, int large_percent);
    int pick;
    pick = random.below(100);
    if (pick < small_percent)
      return random.below(256);
    if (pick < small_percent + large_percent)
      return random.between(4000, 16383);
    return random.between(256, 4000);
  endfunction

  function automatic int random_weight();
    case (random.below(6))
      0: return 256;
      1: return 1;
      2: return 4095;
      3: return random.between(64, 512);
      4: return 0;
      default: return random.between(1, 4095);
    endcase
  endfunction

  // Each flow keeps to one lane, so that its operations keep their order.
  // Every draw of the generator stands in a statement of its own, because
  // simulators evaluate the operands of one expression in different orders.
  task automatic random_traffic(int cycles, int send_percent, int small_percent, int large_percent,
                                int write_percent, int flows_per_lane, bit drop_mode);
    int choices [4][$];
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < flows_per_lane; i++) begin
        int word;
        word = random.below(32) * 4 + lane;
        choices[lane].push_back((word << 3) | random.below(8));
      end
    for (int t = 0; t < cycles; t++) begin
      if (t % 250 == 0) begin
        for (int s = 0; s < 4; s++) begin
          int pick;
          pick = random.below(10);
          if (drop_mode && pick < 4)
            ready_mode[s] = READY_LOW;
          else if (pick < 7) begin
            ready_mode[s] = READY_RANDOM;
            ready_percent[s] = random.between(40, 95);
          end else
            ready_mode[s] = READY_HIGH;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        int action;
        int flow;
        if (lane_queue[lane].size() >= LANE_QUEUE_LIMIT || !random.chance(send_percent))
          continue;
        flow = choices[lane][random.below(choices[lane].size())];
        action = random.below(100);
        if (action < write_percent) begin
          int weight;
          int slice;
          bit tag_reset;
          weight = random_weight();
          slice = random.chance(25) ? random.below(4) : model.shadow_slice[flow];
          tag_reset = random.chance(30);
          send(lane, flow_write_descriptor(flow, weight, slice, tag_reset));
        end
        else if (action < write_percent + 1)
          send(lane, discard_descriptor(62'(random.next())));
        else
          void'(send_packet(lane, flow, random_length(small_percent, large_percent)));
      end
      wait_cycles(1);
    end
  endtask

  // Tests

  task automatic run_random(bit drop_mode);
    int rounds;
    rounds = drop_mode ? 4 : 5;
    core_reset();
    automatic_latency = 1;
    for (int round = 0; round < rounds; round++) begin
      if (drop_mode)
        random_traffic(1500, 70, 60, 5, 3, 8, 1);
      else
        random_traffic(1500, 45 + 10 * round, 30, 20, 4, 12, 0);
      set_ready(READY_HIGH);
      wait_cycles(200);
    end
    drain();
    if (drop_mode && model.drops == 0)
      error("random_drops: no tail drop happened, so no rewind was checked");
  endtask

  // Each lane keeps to its own bank and slice
  task automatic fixed_stretch(int cycles);
    for (int t = 0; t < cycles; t++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int flow;
        if (lane_queue[lane].size() >= LANE_QUEUE_LIMIT)
          continue;
        flow = (random.below(128) << 3) | lane;
        void'(send_packet(lane, flow, random.below(4001)));
      end
      wait_cycles(1);
    end
  endtask

  function automatic int largest_backlog();
    int largest;
    largest = 0;
    for (int s = 0; s < 4; s++)
      if (model.outstanding_in_slice(s) > largest)
        largest = model.outstanding_in_slice(s);
    return largest;
  endfunction

  // Rotating lanes
  // Each lane takes its next bank from its own count of rotating descriptors,
  // and a switch lets every queued fixed descriptor go before all four lanes
  // start at count 0. A fixed lane may have lost a transfer at a forced
  // visit, and a bank picked from the cycle count would then meet the
  // leftover descriptor and follow the lane that lost from then on.
  int rotation_count [4];
  int rotation_base = 0;
  longint rotation_first_cycle = 0;

  // Lanes in step hold four banks and four slices in every cycle where all of
  // them move. Flow bits [4:3] keep every flow on one lane.
  function automatic bit [63:0] rotating_descriptor(int lane);
    int bank;
    int flow;
    int length;
    bank = (lane + rotation_count[lane] + rotation_base) & 7;
    rotation_count[lane]++;
    flow = ((random.below(32) * 4 + lane) << 3) | bank;
    length = random.below(4001);
    return packet_descriptor(flow, length, model.next_handle());
  endfunction

  // With about 160 entries a slice, the ranks of the rotating lanes can fill
  // the bucket just above the window, and a full bucket drops. The lanes
  // therefore also wait until every slice holds less than a window and a
  // bucket's worth, as at the start of the stretches across forced visits,
  // and since a slice takes and gives one entry a cycle its backlog then
  // stays there. These cycles stay outside every measured stretch.
  task automatic start_rotating();
    int waited;
    wait_lanes_empty();
    waited = 0;
    while (largest_backlog() >= WINDOW_DEPTH + BUCKET_SLOTS && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (largest_backlog() >= WINDOW_DEPTH + BUCKET_SLOTS)
      error($sformatf("a slice still holds %0d entries after %0d cycles without enqueues", largest_backlog(), waited));
    $display("workload: rotating lanes start in cycle %0d, after %0d cycles of realignment", cycle + 1, waited);
    foreach (rotation_count[lane])
      rotation_count[lane] = 0;
    rotation_base = 0;
    rotation_first_cycle = cycle + 1;
    rotating = 1;
  endtask

  task automatic stop_rotating();
    rotating = 0;
    rotation_base = 0;
  endtask

  function automatic int visit_base(int bank, longint due);
    return int'((bank - (due + 1 - rotation_first_cycle)) & 7);
  endfunction

  task automatic rotating_stretch(int cycles);
    if (!rotating)
      start_rotating();
    wait_cycles(cycles);
  endtask

  task automatic measure_stretch(string name, int cycles, bit rotate, output real gpps);
    longint enq_start;
    longint deq_start;
    longint drop_start;
    longint enqueued;
    longint dequeued;
    longint dropped;
    if (rotate && !rotating)
      start_rotating();
    enq_start = enq_transfers;
    deq_start = deq_transfers;
    drop_start = drop_transfers;
    if (rotate)
      rotating_stretch(cycles);
    else
      fixed_stretch(cycles);
    enqueued = enq_transfers - enq_start;
    dequeued = deq_transfers - deq_start;
    dropped = drop_transfers - drop_start;
    gpps = real'(dequeued) / (cycles * period_ns);
    $display("workload %s lanes: %0d enqueues, %0d dequeues, %0d drops in %0d cycles", name, enqueued, dequeued, dropped, cycles);
    $display("FIGURE throughput_%s_gpps %0.3f", name, gpps);
    if (enqueued < 4 * cycles || dequeued < 4 * cycles || dropped != 0)
      error($sformatf("%s lanes did not sustain 4 packets a cycle: %0d enqueues, %0d dequeues, %0d drops in %0d cycles",
                      name, enqueued, dequeued, dropped, cycles));
  endtask

  // Forced scrub visits over two periods
  // Visit k falls due 8,192 * (k + 1) cycles after flow initialization and
  // reads a word of bank k mod 8 within 17 cycles, so a stretch of two
  // periods that starts away from a due cycle meets two visits. Lane L of
  // the fixed workload reads bank L in every cycle and may lose one transfer
  // for each visit to bank L. With rotating banks no lane may lose one. A
  // cycle in which a lane offers nothing, or is not taken, counts as lost.
  task automatic measure_forced(string name, bit rotate, longint init_end);
    longint enq_start;
    longint deq_start;
    longint drop_start;
    longint enqueued;
    longint dequeued;
    longint dropped;
    longint phase;
    longint first_visit;
    longint due;
    int cycles;
    int visits [8];
    int allowed [4];
    int lost [4];
    int allowed_total;
    int lost_total;
    real gpps;
    if (rotate && !rotating)
      start_rotating();
    cycles = 2 * FORCED_SCRUB_PERIOD;
    phase = (cycle - init_end) % FORCED_SCRUB_PERIOD;
    if (phase < 64 || phase > FORCED_SCRUB_PERIOD - 64)
      error($sformatf("%s lanes: the stretch starts %0d cycles into a forced period, too close to a visit to count visits",
                      name, phase));

    // A slice takes and gives one entry a cycle, so its backlog never grows.
    // Below a window and a bucket's worth no bucket can fill.
    for (int s = 0; s < 4; s++)
      if (model.outstanding_in_slice(s) >= WINDOW_DEPTH + BUCKET_SLOTS)
        error($sformatf("%s lanes: slice %0d holds %0d entries at the start of the stretch, enough to fill a bucket",
                        name, s, model.outstanding_in_slice(s)));

    // Visits inside the stretch
    first_visit = (cycle - init_end) / FORCED_SCRUB_PERIOD;
    due = init_end + FORCED_SCRUB_PERIOD * (first_visit + 1);
    foreach (visits[bank])
      visits[bank] = 0;
    for (longint k = first_visit; k < first_visit + 2; k++)
      visits[flow_bank(int'(k % FLOWS))]++;
    allowed_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      allowed[lane] = rotate ? 0 : visits[lane];
      allowed_total += allowed[lane];
      lost[lane] = 0;
    end

    // Lanes 0 to 3 offer each visit's bank in the cycles from two before to
    // one after its due cycle, as the bench counts it from the rise of
    // enq_ready, so their reads of it fill the first four cycles in which
    // the visit waits for an idle bank. A visit that did not wait, or that
    // stopped waiting before its eighth cycle, takes one of them. Lanes in
    // step offer descriptor n in cycle rotation_first_cycle + n, and the base
    // moves all four lanes together, once for each visit.
    if (rotate)
      rotation_base = visit_base(flow_bank(int'(first_visit % FLOWS)), due);

    enq_start = enq_transfers;
    deq_start = deq_transfers;
    drop_start = drop_transfers;
    for (int t = 0; t < cycles; t++) begin
      if (rotate && cycle == due + FORCED_SCRUB_PERIOD / 2)
        rotation_base = visit_base(flow_bank(int'((first_visit + 1) % FLOWS)), due + FORCED_SCRUB_PERIOD);
      if (rotate)
        wait_cycles(1);
      else
        fixed_stretch(1);
      for (int lane = 0; lane < 4; lane++)
        if (enq_valid[lane] !== 1'b1 || enq_ready[lane] !== 1'b1)
          lost[lane]++;
    end
    stop_rotating();
    enqueued = enq_transfers - enq_start;
    dequeued = deq_transfers - deq_start;
    dropped = drop_transfers - drop_start;
    lost_total = 0;
    foreach (lost[lane])
      lost_total += lost[lane];

    // The backlog hides a lost enqueue from the dequeues
    gpps = real'((enqueued < dequeued) ? enqueued : dequeued) / (cycles * period_ns);
    $display("workload %s lanes over forced visits %0d and %0d: %0d enqueues, %0d dequeues, %0d drops in %0d cycles",
             name, first_visit, first_visit + 1, enqueued, dequeued, dropped, cycles);
    $display("workload %s lanes: lost transfers %0d %0d %0d %0d, at most %0d %0d %0d %0d", name, lost[0], lost[1],
             lost[2], lost[3], allowed[0], allowed[1], allowed[2], allowed[3]);
    $display("FIGURE throughput_%s_forced_gpps %0.5f", name, gpps);
    $display("FIGURE forced_%s_lost_transfers %0d", name, lost_total);
    for (int lane = 0; lane < 4; lane++)
      if (lost[lane] > allowed[lane])
        error($sformatf("%s lanes: lane %0d lost %0d transfers over forced visits %0d and %0d, at most %0d allowed",
                        name, lane, lost[lane], first_visit, first_visit + 1, allowed[lane]));
    if (enqueued < 4 * cycles - allowed_total || dequeued < 4 * cycles - allowed_total || dropped != 0)
      error($sformatf("%s lanes over forced visits: %0d enqueues, %0d dequeues, %0d drops in %0d cycles, at least %0d each and no drop expected",
                      name, enqueued, dequeued, dropped, cycles, 4 * cycles - allowed_total));
  endtask

  task automatic run_workload();
    real fixed_gpps;
    real rotating_gpps;
    int measured_cycles;
    longint init_end;
    int start_offset;
    measured_cycles = 2000;
    start_offset = 0;
    void'($value$plusargs("workload_offset=%d", start_offset));
    if (start_offset < 0 || start_offset > 7)
      error($sformatf("workload_offset %0d is outside 0 to 7", start_offset));
    core_reset();
    init_end = cycle;

    // Start offset, to run the workload at every phase of the cycle count
    // modulo 8 and of the scrub schedule
    wait_cycles(start_offset);

    // Warm-up: fill every slice past its window, so spill and refill both run
    set_ready(READY_LOW);
    fixed_stretch(160);
    set_ready(READY_HIGH);
    fixed_stretch(300);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measure_stretch("fixed", measured_cycles, 0, fixed_gpps);
    rotating_stretch(100);
    measure_stretch("rotating", measured_cycles, 1, rotating_gpps);
    stop_rotating();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE throughput_gpps %0.3f", (fixed_gpps < rotating_gpps) ? fixed_gpps : rotating_gpps);

    // The lanes pause for 100 cycles, so that each slice holds about 60
    // entries when the long stretches start
    wait_cycles(100);
    fixed_stretch(100);
    measure_forced("fixed", 0, init_end);
    rotating_stretch(100);
    measure_forced("rotating", 1, init_end);
    drain();
  endtask

  // R1: G = 12, bucket 0 holds entries behind the window, and a new flow's
  // packet carries the smallest rank of the slice.
  task automatic review_smallest_rank();
    core_reset();
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    void'(send_packet(0, 0, 3000));
    repeat (61) void'(send_packet(0, 0, 15));
    wait_lanes_empty();
    wait_cycles(20);
    ready_mode[0] = READY_HIGH;
    wait_cycles(8);

    // V is still below the boundary, the rank of the first entry that spilled,
    // so each one goes into the window
    for (int k = 0; k < 4; k++) begin
      int handle;
      handle = send_packet(1, 4 + 8 * k, 1);
      wait_cycles(1);
      arm_handle(handle);
      wait_cycles(4);
    end
    drain();
  endtask

  // R1 after refills: with G = 12, bucket 0 takes a run of small ranks and
  // then a run of larger ones. Once the small ones have been refilled and have
  // left, a new flow's packet carries the smallest rank and must overtake the
  // larger ones still in the bucket.
  task automatic review_boundary_after_refill();
    int small_handles [$];
    int waited;
    int handle;
    core_reset();
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 10));
    repeat (20) small_handles.push_back(send_packet(0, 0, 10));
    void'(send_packet(0, 0, 2000));
    repeat (39) void'(send_packet(0, 0, 10));
    release_deq0();

    waited = 0;
    while (log_position(0, small_handles[small_handles.size() - 1]) < 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (log_position(0, small_handles[small_handles.size() - 1]) < 0)
      error("R1 after refills: the small ranks of bucket 0 never left deq0");
    handle = send_packet(1, 12, 1);
    wait_cycles(1);
    arm_handle(handle);
    drain();
    logging = 0;
  endtask

  // R1 after a broken run: with G = 12, bucket 0 takes ranks 320 to 510 of
  // flow 0, then rank 400 of flow 4, below the tail, and then 520 to 710 of
  // flow 0. Once flow 4's packet has left, a new flow's packet carries the
  // smallest rank and must overtake the rest of the bucket.
  task automatic review_boundary_after_break();
    int middle;
    int waited;
    int handle;
    core_reset();
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 20) void'(send_packet(0, 0, 10));
    middle = send_packet(0, 4, 400);
    repeat (20) void'(send_packet(0, 0, 10));
    release_deq0();

    waited = 0;
    while (log_position(0, middle) < 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (log_position(0, middle) < 0)
      error("R1 after a broken run: flow 4's packet never left deq0");
    handle = send_packet(1, 12, 1);
    wait_cycles(1);
    arm_handle(handle);
    drain();
    logging = 0;
  endtask

  // Arm the latency check of a handle once it has been transferred
  task automatic arm_handle(int handle);
    int waited;
    waited = 0;
    while (!model.outstanding.exists(handle) && waited < 50) begin
      wait_cycles(1);
      waited++;
    end
    if (model.outstanding.exists(handle))
      model.arm_latency(model.outstanding[handle], 0);
    else
      error($sformatf("handle %0d was never accepted", handle));
  endtask

  // R2: while slice 1 dequeues every cycle, idle flows are tagged with a V
  // that is a few cycles old.
  task automatic review_stale_vtime();
    int idle_flow;
    core_reset();
    write_slice(0, 1, 0, 4);
    ready_mode[1] = READY_HIGH;
    void'(send_packet(0, 1, 12));
    idle_flow = 5;
    for (int t = 0; t < 400; t++) begin
      if (t % 25 == 24 && t > 50) begin
        int handle;
        handle = send_packet(0, idle_flow, 1);
        idle_flow += 8;
        wait_cycles(1);
        arm_handle(handle);
      end else begin
        void'(send_packet(0, 1, 8));
        wait_cycles(1);
      end
    end
    drain();
  endtask

  // R3: bucket 1 holds only 1,100 while enqueues at 3,000 and up arrive in
  // every cycle of its refill.
  task automatic review_refill_boundary();
    int lone;
    int stream [$];
    core_reset();
    ready_mode[2] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 2, 20));
    send_idle(1, 40);
    lone = send_packet(1, 6, 1100);
    send_idle(2, 44);
    void'(send_packet(2, 10, 6200));
    send_idle(3, 46);
    void'(send_packet(3, 14, 6300));
    wait_lanes_empty();
    wait_cycles(20);
    clear_logs();
    logging = 1;
    ready_mode[2] = READY_HIGH;
    stream.push_back(send_packet(1, 18, 3000));
    repeat (59) stream.push_back(send_packet(1, 18, 1));
    drain();
    expect_sequence("R3 refill boundary", 2, '{lone, stream[0]});
    logging = 0;
  endtask

  // R6: a heavy flow sits at the clamp while another flow slides the base
  task automatic review_clamp_slide();
    core_reset();
    ready_mode[3] = READY_HIGH;
    for (int t = 0; t < 800; t++) begin
      if (t % 4 == 3)
        void'(send_packet(1, 7, 16000));
      else
        void'(send_packet(0, 3, 500));
      wait_cycles(1);
    end
    drain();
  endtask

  // R10: one packet to each empty slice, on distinct banks
  task automatic review_latency();
    int handles [4];
    core_reset();
    set_ready(READY_HIGH);
    wait_cycles(20);
    for (int round = 0; round < 24; round++) begin
      for (int lane = 0; lane < 4; lane++)
        handles[lane] = send_packet(lane, lane + 8 * (round + 1), random.below(3000));
      wait_cycles(1);
      for (int lane = 0; lane < 4; lane++)
        arm_handle(handles[lane]);
      wait_cycles(14);
    end
    drain();
  endtask

  task automatic run_review();
    review_smallest_rank();
    review_boundary_after_refill();
    review_boundary_after_break();
    for (int run = 24; run < 32; run++)
      boundary_example(run, 4);
    for (int run = 14; run < 34; run += 2)
      boundary_example(run, 16);
    $display("boundary example: rank 150 checked at %0d timings", example_checks);
    if (example_checks == 0)
      error("boundary example: no timing met the condition for the check of rank 150");
    review_stale_vtime();
    review_refill_boundary();
    review_clamp_slide();
    review_latency();
    $display("latency checks: %0d, worst %0d cycles", model.latency_checks, model.latency_worst);
  endtask

  // R4: flow 12 gets a new weight and slice, a packet of it follows in the
  // next cycle, and one of its packets is dropped close by. Slice 0 is held
  // exactly full, with every rank of flow 0 in one bucket.
  task automatic flow_write_case(int gap, bit other_lane);
    string name;
    int dropped;
    int follower;
    int expected_drops;
    longint drops_before;
    if (other_lane)
      name = $sformatf("R4 gap %0d, other pipe", gap);
    else
      name = $sformatf("R4 gap %0d, same pipe", gap);
    core_reset();
    ready_mode[0] = READY_LOW;
    void'(send_packet(0, 12, 1000));
    void'(send_packet(0, 0, 1100));
    fill_slice(0, 0, 1, SLICE_FILL - 2, name);
    drops_before = drop_transfers;

    // Nothing else reads bank 4 when this packet does, so it is granted ahead
    // of the flow write and dropped at the full bucket.
    clear_logs();
    logging = 1;
    dropped = send_packet(1, 12, 150);
    send_idle(0, gap + 1);
    send(0, flow_write_descriptor(12, 512, 2, 1'b0));
    if (other_lane) begin
      send_idle(2, gap + 2);
      follower = send_packet(2, 12, 10);
    end else
      follower = send_packet(0, 12, 10);
    wait_lanes_empty();
    wait_cycles(60);
    void'(send_packet(3, 12, 10));
    wait_lanes_empty();
    wait_cycles(30);
    drain();
    logging = 0;
    expect_drop(name, dropped);

    // From another pipe the follower may be granted before the flow write. It
    // then goes to the full slice 0, where it or the entry that it spills is
    // dropped. The model holds its tag to the order that its slice shows.
    expected_drops = 1;
    if (log_position(2, follower) < 0) begin
      if (!other_lane)
        error($sformatf("%s: handle %0d of the same pipe did not take the new slice", name, follower));
      else if (log_position(0, follower) < 0 && !was_dropped(follower))
        error($sformatf("%s: handle %0d left neither on deq2 nor on deq0 nor on drop", name, follower));
      else
        expected_drops = 2;
    end
    if (model.slices[2].port_cycle.size() != 3 - expected_drops)
      error($sformatf("%s: deq2 gave %0d entries, expected %0d", name, model.slices[2].port_cycle.size(), 3 - expected_drops));
    if (drop_transfers - drops_before != expected_drops)
      error($sformatf("%s: %0d drops, expected %0d", name, drop_transfers - drops_before, expected_drops));
    if (expected_drops == 2)
      old_slice_followers.push_back(gap);

    // The move sets flow 12's tag to V of slice 2, which is still 0, so a
    // follower on slice 2 is ranked by its own cost alone
    if (log_position(2, follower) >= 0 && rank_log[follower] != packet_cost(10, 512))
      error($sformatf("%s: handle %0d left deq2 with rank %0d, expected %0d from V of slice 2", name, follower,
                      rank_log[follower], packet_cost(10, 512)));
  endtask

  task automatic run_flow_write();
    for (int gap = 0; gap < 12; gap++) begin
      flow_write_case(gap, 0);
      flow_write_case(gap, 1);
    end
    $display("followers of another pipe granted before the flow write at gaps %p", old_slice_followers);
  endtask

  // R5: slices dropping with deq_ready held low, ingress sending on
  task automatic overload_case(int slices_dropping);
    longint drops_before;
    longint drops_window;
    core_reset();
    set_ready(READY_HIGH);
    for (int s = 0; s < slices_dropping; s++)
      ready_mode[s] = READY_LOW;
    for (int t = 0; t < 700; t++) begin
      if (t == 400) begin
        drops_before = drop_transfers;
        drop_slice_log.delete();
        drop_slices_logging = 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        int slice;
        int flow;
        if (lane_queue[lane].size() >= 2)
          continue;
        slice = (slices_dropping == 2) ? lane / 2 : lane;
        flow = (random.below(64) << 4) | (lane << 2) | slice;
        void'(send_packet(lane, flow, random.below(3)));
      end
      wait_cycles(1);
    end
    drop_slices_logging = 0;
    drops_window = drop_transfers - drops_before;
    $display("overload with %0d slices: %0d drops in 300 cycles", slices_dropping, drops_window);
    if (drops_window < 270)
      error($sformatf("overload with %0d slices dropped %0d entries in 300 cycles, expected one a cycle", slices_dropping, drops_window));
    check_drop_turns(slices_dropping);
    drain(8000);
  endtask

  // Every dropping slice has notices waiting, so they take the drop port in turn
  function automatic void check_drop_turns(int slices_dropping);
    int misses;
    string order;
    misses = 0;
    order = "";
    foreach (drop_slice_log[i]) begin
      if (i < 24)
        order = {order, $sformatf(" %0d", drop_slice_log[i])};
      if (i > 0 && drop_slice_log[i] != (drop_slice_log[i - 1] + 1) % slices_dropping)
        misses++;
    end
    $display("overload with %0d slices: drop port slices%s ...", slices_dropping, order);
    if (misses > 0)
      error($sformatf("overload with %0d slices: %0d of %0d notices on the drop port broke the round-robin order of the slices",
                      slices_dropping, misses, drop_slice_log.size() - 1));
  endfunction

  // Tail drop and rewind with V held still, then every rewound flow's next tag
  task automatic rewind_case();
    int rewound [$];
    int doomed [$];
    core_reset();
    ready_mode[2] = READY_HIGH;
    void'(send_packet(0, 30, 500));
    wait_lanes_empty();
    wait_cycles(30);
    ready_mode[2] = READY_LOW;
    fill_slice(0, 2, 1, SLICE_FILL, "tail drop");
    clear_logs();
    logging = 1;
    for (int k = 0; k < 6; k++) begin
      int flow;
      flow = 6 + 8 * k;
      doomed.push_back(send_packet(1 + k % 3, flow, 100 + 40 * k));
      if (k % 2 == 1)
        doomed.push_back(send_packet(1 + k % 3, flow, 50));
      rewound.push_back(flow);
    end
    wait_lanes_empty();
    wait_cycles(60);
    logging = 0;
    foreach (doomed[i])
      expect_drop("tail drop", doomed[i]);
    foreach (rewound[i])
      void'(send_packet(1 + i % 3, rewound[i], 3000 + 100 * i));
    wait_lanes_empty();
    wait_cycles(40);
    drain();
  endtask

  // A clamped packet that is dropped must not rewind its flow
  task automatic clamped_drop_case();
    core_reset();
    write_slice(0, 3, 0, 4);
    ready_mode[3] = READY_LOW;
    fill_until_drop(0, 3, 200, 96, "clamped drop");
    repeat (4) void'(send_packet(1, 3, 1));
    wait_lanes_empty();
    wait_cycles(40);
    drain();
  endtask

  task automatic run_overload();
    overload_case(2);
    overload_case(4);
    rewind_case();
    clamped_drop_case();
  endtask

  // R7: flow 4 stays idle on slice 0 while flow 0 moves V by nearly 2^32
  task automatic run_idle_flow();
    longint target;
    longint coarse;
    int steps;
    core_reset();
    write_slice(0, 0, 0, WIDTH_MAX);
    ready_mode[0] = READY_HIGH;
    send(0, flow_write_descriptor(0, 4095, 0, 1'b0));
    void'(send_packet(1, 4, 100));
    wait_lanes_empty();
    wait_cycles(30);

    // The idle flow's last tag is 100, so an unscrubbed tag counts as ahead
    // once V lies within 2^19 below 100 + 2^32.
    target = 64'h1_0000_0000 + 100 - 64'd262144;
    coarse = target - 64'd16777216;
    while (model.vtime(0) < coarse) begin
      while (lane_queue[0].size() < 2)
        void'(send_packet(0, 0, 16383));
      wait_cycles(1);
    end
    drain();
    steps = 0;
    while (model.vtime(0) < target - 64'd65536 && steps < 200) begin
      longint remaining;
      int length;
      remaining = target - model.vtime(0);
      length = (remaining > 64'd262080) ? 16383 : int'((remaining * 256) / 4095);
      void'(send_packet(0, 0, length));
      wait_lanes_empty();
      wait_cycles(20);
      steps++;
    end
    $display("idle flow: V of slice 0 is 0x%09h after %0d dequeues", model.vtime(0), model.slices[0].port_cycle.size());
    if (model.vtime(0) < target - 64'd65536 || model.vtime(0) > target + 64'd65536)
      error($sformatf("idle flow: V reached 0x%09h, wanted 0x%09h", model.vtime(0), target));
    void'(send_packet(1, 4, 100));
    drain();
  endtask

  // Lane 0 reads one bank in every cycle. A cycle in which it offers a
  // descriptor that is not taken is a lost transfer.
  int busy_lost;
  int busy_close_losses;
  longint busy_last_loss;

  task automatic keep_bank_busy(int flow, int length);
    while (lane_queue[0].size() < 2)
      void'(send_packet(0, flow, length));
    wait_cycles(1);
    if (enq_valid[0] === 1'b1 && enq_ready[0] !== 1'b1) begin
      if (cycle - busy_last_loss < FORCED_SCRUB_PERIOD)
        busy_close_losses++;
      busy_lost++;
      busy_last_loss = cycle;
    end
  endtask

  // S5: flow 24 stays idle in bank 0 while lane 0 reads that bank in every
  // cycle and flow 0 moves V of slice 0 past 2^32 - 2^19 beyond flow 24's
  // tag, into the middle of the window where a 32-bit tag would alias. Flow
  // 24 is tagged above 2^19, so V also passes 2^32 on the way. The forced
  // scrub visits reach flows 0 to 18 in the case's time but not flow 24, so
  // only the extended tag keeps its tag behind V.
  task automatic run_busy_bank_idle_flow();
    longint idle_tag;
    longint goal;
    longint distance;
    longint first_busy;
    longint vtime_start;
    longint vtime_tagged;
    int settled;
    int idle_handle;
    int idle_rank;
    core_reset();
    write_slice(0, 0, 0, WIDTH_MAX);
    set_ready(READY_HIGH);
    send(0, flow_write_descriptor(0, 4095, 0, 1'b0));
    send(0, flow_write_descriptor(16, DEFAULT_WEIGHT, 1, 1'b0));
    repeat (5) begin
      void'(send_packet(0, 0, 16383));
      drain();
    end
    idle_tag = model.vtime(0) + packet_cost(100, DEFAULT_WEIGHT);
    void'(send_packet(0, 24, 100));
    drain();

    // Bank 0 busy in every cycle from here on
    goal = idle_tag + (64'd1 << 32) - AHEAD_LIMIT / 2;
    vtime_start = model.vtime(0);
    busy_lost = 0;
    busy_close_losses = 0;
    busy_last_loss = -longint'(FORCED_SCRUB_PERIOD);
    keep_bank_busy(0, 16383);
    first_busy = cycle;
    while (model.vtime(0) < goal - 64'd2097152)
      keep_bank_busy(0, 16383);

    // The last 2 M of V at 4,095 a packet, so that V stops close to the goal
    while (model.vtime(0) < goal - 64'd65536)
      keep_bank_busy(0, 256);

    // Flow 16 is in bank 0 but on slice 1. It keeps the bank busy while slice
    // 0 empties and V settles, because a free cycle would let the scrub in.
    settled = 0;
    while (settled < 48) begin
      keep_bank_busy(16, 64);
      settled = (model.outstanding_in_slice(0) == 0) ? settled + 1 : 0;
    end
    vtime_tagged = model.vtime(0);
    distance = vtime_tagged - idle_tag;
    if (distance <= (64'd1 << 32) - AHEAD_LIMIT || distance > (64'd1 << 32))
      error($sformatf("busy bank: V of slice 0 moved 0x%09h past flow 24's tag, outside the window where it aliases", distance));

    // The idle flow's packet, with the bank still busy
    idle_handle = send_packet(0, 24, 100);
    idle_rank = -1;
    repeat (32) begin
      keep_bank_busy(16, 64);
      if (deq_valid[0] === 1'b1 && deq_ready[0] === 1'b1 && deq_entry[0][15:0] == 16'(idle_handle))
        idle_rank = int'(deq_entry[0][59:40]);
    end
    $display("FIGURE busy_bank_cycles %0d", cycle - first_busy);
    $display("FIGURE busy_bank_lost_transfers %0d", busy_lost);
    $display("FIGURE busy_bank_vtime_moved %0d", vtime_tagged - vtime_start);
    if (idle_rank >= 0)
      $display("busy bank: flow 24 tagged at V 0x%011h, 0x%09h past its last tag, left with rank 0x%05h (V + 100 is 0x%05h)",
               vtime_tagged, distance, idle_rank, 20'(vtime_tagged + 100));
    if (busy_close_losses > 0)
      error($sformatf("busy bank: lane 0 lost %0d transfers within %0d cycles of another (%0d in all over %0d cycles)",
                      busy_close_losses, FORCED_SCRUB_PERIOD, busy_lost, cycle - first_busy));
    drain();
  endtask

  // G = 12 and one flow of cost 64. The last packet of the fill spills, then
  // one enqueue and one dequeue a cycle, and the flow must leave in exactly
  // its own order.
  task automatic window_keeps_smallest();
    int handles [$];
    core_reset();
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 1) handles.push_back(send_packet(0, 0, 64));
    release_deq0();
    repeat (60) handles.push_back(send_packet(0, 0, 64));
    drain();
    expect_sequence("window keeps smallest", 0, handles);
    logging = 0;
  endtask

  // Watermark 4, A alone in bucket 1, B1 and on in bucket 5, and C for
  // bucket 3 arriving while the refills run
  task automatic bucket_order_case(int delay);
    int first_a;
    int first_b;
    int late_c;
    int position_b;
    int position_c;
    core_reset();
    write_slice(0, 1, 1, 4);
    ready_mode[1] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 1, 10));
    send_idle(1, 40);
    first_a = send_packet(1, 5, 1100);
    send_idle(2, 44);
    first_b = send_packet(2, 9, 5200);
    repeat (9) void'(send_packet(2, 9, 1));
    wait_lanes_empty();
    wait_cycles(20);
    clear_logs();
    logging = 1;
    ready_mode[1] = READY_HIGH;
    send_idle(3, delay);
    late_c = send_packet(3, 13, 3100);
    drain();
    logging = 0;
    position_b = log_position(1, first_b);
    position_c = log_position(1, late_c);
    if (position_b >= 0 && position_c > position_b &&
        deq_log_cycle[1][position_b] >= enq_cycle_of[late_c] + 12)
      error($sformatf("bucket order, delay %0d: C (bucket 3) left after B1 (bucket 5), though it was queued %0d cycles before B1 left",
                      delay, deq_log_cycle[1][position_b] - enq_cycle_of[late_c]));
    expect_sequence("bucket order A first", 1, '{first_a, first_b});
  endtask

  // Slice 3 refills from bucket 4 while a run of smaller ranks takes the
  // insert port in every cycle, and deq3 stops meanwhile, so the window fills
  // up with refills still waiting. Enqueues for bucket 7 follow at once. No
  // bucket comes near 64 entries, so nothing may be dropped or lost.
  task automatic refill_waits_while_full(int stop_delay);
    longint drops_before;
    core_reset();
    ready_mode[3] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 3, 1));
    void'(send_packet(0, 11, 5000));
    repeat (29) void'(send_packet(0, 11, 1));
    wait_lanes_empty();
    wait_cycles(20);
    drops_before = drop_transfers;

    ready_mode[3] = READY_HIGH;
    wait_cycles(16);
    repeat (40) void'(send_packet(0, 19, 10));
    void'(send_packet(0, 27, 8000));
    repeat (15) void'(send_packet(0, 27, 1));
    wait_cycles(stop_delay);
    ready_mode[3] = READY_LOW;
    wait_lanes_empty();
    wait_cycles(40);
    if (drop_transfers != drops_before)
      error($sformatf("refill into a full window, stop after %0d cycles: %0d drops, expected none",
                      stop_delay, drop_transfers - drops_before));
    drain();
  endtask

  // Bucket 14 of slice 0 fills with 64 entries of one flow, the first spilled
  // to its head and the rest written to its tail. A smaller enqueue then
  // spills the window's largest entry to the full bucket. That entry is
  // dropped, and the bucket must still leave in order, each entry once.
  task automatic spill_to_full_bucket();
    int spilled;
    int bucket_handles [$];
    core_reset();
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 4, 1));
    wait_lanes_empty();
    wait_cycles(20);
    spilled = send_packet(0, 8, 14400);
    repeat (WINDOW_DEPTH - 1) spilled = send_packet(0, 8, 1);
    wait_lanes_empty();
    wait_cycles(20);

    bucket_handles.push_back(send_packet(0, 12, 14600));
    repeat (BUCKET_SLOTS - 1) bucket_handles.push_back(send_packet(0, 12, 5));
    wait_lanes_empty();
    wait_cycles(40);

    clear_logs();
    logging = 1;
    void'(send_packet(0, 16, 14350));
    wait_lanes_empty();
    wait_cycles(40);
    expect_drop("spill to a full bucket", spilled);

    ready_mode[0] = READY_HIGH;
    drain();
    logging = 0;
    expect_sequence("spill to a full bucket", 0, bucket_handles);
  endtask

  // Slice 0 holds 14 ranks of flow 8 in bucket 1 and 14 of flow 12 in
  // bucket 3. Larger ranks for bucket 3 arrive in falling order while deq0
  // runs for a few cycles, so that inserts and dequeues meet in one cycle.
  // Ranks below every queued one then push the remaining flow 8 entries up
  // the window until they spill, and each must go to bucket 1. Thirty more
  // ranks for the tail of bucket 1 keep it from emptying while the refills
  // run, so that a spill to any other bucket would leave late.
  task automatic spill_after_insert_with_dequeue();
    int lower [$];
    core_reset();
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 4, 1));
    wait_lanes_empty();
    wait_cycles(20);
    lower.push_back(send_packet(0, 8, 1100));
    repeat (13) lower.push_back(send_packet(0, 8, 40));

    void'(send_packet(0, 12, 3200));
    repeat (13) void'(send_packet(0, 12, 10));
    wait_lanes_empty();
    wait_cycles(20);

    clear_logs();
    logging = 1;
    for (int k = 0; k < 20; k++)
      void'(send_packet(0, 16 + 4 * k, 3897 - 10 * k));
    wait_cycles(8);
    ready_mode[0] = READY_HIGH;
    wait_cycles(6);
    hold_deq0();

    repeat (30) void'(send_packet(0, 96, 1));
    wait_lanes_empty();
    wait_cycles(20);

    void'(send_packet(0, 100, 700));
    repeat (29) void'(send_packet(0, 100, 1));
    wait_lanes_empty();
    wait_cycles(20);
    drain();
    logging = 0;
    expect_sequence("spill after an insert with a dequeue", 0, lower);
  endtask

  // Slice 0 with G = 12 refills a sorted run of flow 0, ranks 560 to 3,310
  // and 250 apart, and each refill raises the boundary. Flow 4 sends a rank
  // near 1,100 and then one a step above it. Over the delays the first is
  // decided in the cycle of a refill that raises the boundary past it, and
  // the second must still leave after the first.
  task automatic boundary_rise_race(int delay);
    core_reset();
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 10));
    repeat (12) void'(send_packet(0, 0, 250));
    wait_lanes_empty();
    wait_cycles(20);
    ready_mode[0] = READY_HIGH;
    send_idle(1, delay);
    void'(send_packet(1, 4, 1000));
    void'(send_packet(1, 4, 1));
    drain();
  endtask

  // A slice with G = 12 and watermark 4 refills a sorted run in bucket 0, one
  // packet of each of 30 flows, while a stream of new flows, all ranked below
  // the run, takes the insert port in every cycle. The refills read meanwhile
  // wait. The deq port then stops, the window fills, and its largest entry, an
  // earlier refill, spills to the head of the run's bucket, behind the
  // refills that still wait. The run has one packet a flow, so those refills
  // may leave ahead of the spilled entry, an inversion inside the bucket. The
  // spill order run makes the same spill with one flow's packets, which must
  // not invert. Every slice runs the sweep, since this is the one case in
  // which a refill waits for a full window.
  task automatic spill_behind_refills(int run_cycles, int slice = 0);
    core_reset();
    write_slice(0, slice, 0, 12);
    write_slice(0, slice, 1, 4);
    ready_mode[slice] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, slice, 10));
    for (int k = 0; k < 30; k++)
      void'(send_packet(0, 8 * k + 4 + slice, 320 + 10 * k));
    wait_lanes_empty();
    wait_cycles(20);
    ready_mode[slice] = READY_HIGH;
    wait_cycles(run_cycles - 8);
    for (int k = 0; k < 40; k++)
      void'(send_packet(1, 8 * k + 260 + slice, 1));
    wait_cycles(8);
    ready_mode[slice] = READY_LOW;
    wait_lanes_empty();
    wait_cycles(20);
    drain();
  endtask

  // Slice 0 takes eight flows of small random costs while deq0 runs at a
  // changing random rate. Refills, spills to the lowest bucket, tail writes
  // below its sorted run and bucket changes then meet near the boundary,
  // under the order checks and the bucket controller's own check that the
  // boundary stays at or below every rank of the lowest bucket. With G = 6
  // the costs span several buckets, so the lowest bucket often lies above
  // the window's.
  task automatic boundary_stress(int width, int watermark);
    core_reset();
    write_slice(0, 0, 0, width);
    write_slice(0, 0, 1, watermark);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 50;
    for (int t = 0; t < 2400; t++) begin
      if (t % 300 == 299)
        ready_percent[0] = random.between(30, 95);
      if (lane_queue[0].size() < LANE_QUEUE_LIMIT && random.chance(85))
        void'(send_packet(0, 4 * random.below(8), random.below(160)));
      wait_cycles(1);
    end
    drain();
  endtask

  // Bucket 2 of slice 0 first holds a rank near 2,100 and empties, and a
  // reset follows. It is then written once more, with a rank near 2,600
  // spilled from the window into it while empty, and filled from its tail
  // while bucket 0 is the lowest. Once bucket 0 has been refilled, the
  // boundary is that spilled rank, the smallest written to bucket 2 since it
  // was last empty. The deq port then stops, and a rank of about 2,300 must
  // go into the window and leave first.
  task automatic boundary_after_switch();
    int spilled;
    int late;
    core_reset();
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 4, 1));
    repeat (WINDOW_DEPTH) void'(send_packet(0, 8, 1));
    wait_lanes_empty();
    wait_cycles(20);
    void'(send_packet(0, 12, 2100));
    drain();

    core_reset();
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 4, 1));
    wait_lanes_empty();
    wait_cycles(20);
    repeat (WINDOW_DEPTH - 1) void'(send_packet(0, 8, 1));
    spilled = send_packet(0, 12, 2600);
    wait_lanes_empty();
    wait_cycles(20);

    void'(send_packet(0, 16, 500));
    wait_lanes_empty();
    wait_cycles(20);

    void'(send_packet(0, 20, 600));
    void'(send_packet(0, 24, 2700));
    repeat (39) void'(send_packet(0, 24, 2));
    release_deq0();
    wait_cycles(20);
    ready_mode[0] = READY_LOW;
    wait_cycles(20);
    late = send_packet(0, 28, 2275);
    wait_lanes_empty();
    wait_cycles(20);
    drain();
    logging = 0;
    expect_sequence("boundary after a switch", 0, '{late, spilled});
  endtask

  // The example of the boundary rule with G = 12: ranks 100, 300 and 200
  // are written in that order to the empty bucket 0, behind 31 ranks of 1 to
  // 31, and a run of flow 48 follows 200 from 240 up. Flow 56 has last tag
  // 150 and inverse weight 0 on slice 0, so its packet is ranked 150 while V
  // stays below that. deq0 runs for run_cycles and stops,
  // and the packet arrives once the window has been topped up to the
  // watermark.
  task automatic boundary_example(int run_cycles, int watermark);
    string name;
    int broken;
    int probe;
    int ahead;
    name = $sformatf("boundary example, watermark %0d, deq0 stops after %0d cycles", watermark, run_cycles);
    core_reset();
    write_slice(0, 0, 0, 12);
    write_slice(0, 0, 1, watermark);
    preset_tag(150);

    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);
    repeat (WINDOW_DEPTH) void'(send_packet(0, 24, 1));
    void'(send_packet(0, 32, 97));
    void'(send_packet(0, 40, 297));
    broken = send_packet(0, 48, 197);
    repeat (30) void'(send_packet(0, 48, 40));
    release_deq0();
    wait_cycles(run_cycles);
    ready_mode[0] = READY_LOW;
    wait_cycles(20);
    probe = send_packet(1, 56, 64);
    wait_lanes_empty();
    wait_cycles(20);

    // The held port has taken HELD_ENTRIES more from the slice
    ahead = deq_log[0].size() + HELD_ENTRIES;
    drain();
    logging = 0;

    // The bucket is read in the order 100, 300, 200, and the window holds at
    // least the watermark once topped up, of which 31 - ahead are ranks of 1
    // to 31. The refill of 200 has then raised the boundary past 150 when
    // ahead is at least 34 - watermark, and no rank above 150 has left while
    // ahead is at most 32. The packet must then go into the window and leave
    // right after the 32 smaller ranks.
    if (ahead < 34 - watermark || ahead > 32)
      return;
    example_checks++;
    if (!rank_log.exists(probe) || rank_log[probe] != 150)
      error($sformatf("%s: flow 56's packet did not leave deq0 with rank 150", name));
    else if (log_position(0, probe) != 32)
      error($sformatf("%s: rank 150 left deq0 at place %0d, expected 32, right after the smaller ranks",
                      name, log_position(0, probe)));
    expect_sequence(name, 0, '{probe, broken});
  endtask

  // Slice 0 with G = 12 holds ranks 4 to 31 in its window, rank 400 of flow
  // 32 spilled to the head of bucket 0, and behind it a run of rank 503 of
  // flows 0 and 8, which then get inverse weight 0 and so keep last tag 503.
  // The refills raise the boundary from 400 to 503, while eight more packets
  // of both flows, each ranked 503 and so equal to the boundary, arrive in
  // consecutive cycles after a sweep of delays. Every rank 503 entry came
  // from pipe 0 and must leave in the order in which it arrived.
  task automatic equal_ranks_at_boundary(int delay, int watermark);
    string name;
    int tied [$];
    name = $sformatf("equal ranks at the boundary, delay %0d, watermark %0d", delay, watermark);
    core_reset();
    write_slice(0, 0, 0, 12);
    write_slice(0, 0, 1, watermark);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 from here on until deq0 runs
    repeat (WINDOW_DEPTH) void'(send_packet(0, 24, 1));
    void'(send_packet(0, 32, 397));
    tied.push_back(send_packet(0, 0, 500));
    tied.push_back(send_packet(0, 8, 500));
    send(0, flow_write_descriptor(0, 0, 0, 1'b0));
    send(0, flow_write_descriptor(8, 0, 0, 1'b0));
    for (int k = 0; k < 22; k++)
      tied.push_back(send_packet(0, 8 * (k % 2), 64));
    release_deq0();
    send_idle(0, delay);
    for (int k = 0; k < 8; k++)
      tied.push_back(send_packet(0, 8 * (k % 2), 64));
    drain();
    logging = 0;
    expect_sequence(name, 0, tied);
  endtask

  // Slice 0 with G = 8 and watermark 4 refills a sorted run of flow 0 that
  // crosses from bucket 0 (ranks 51 to 251) into bucket 1 (271 to 451), so
  // the boundary rises through bucket 0 and then moves to bucket 1. After a
  // sweep of delays, new flows send two packets each, the first ranked 50 to
  // 110 above V, around the boundary, which runs about four refills (80
  // ranks) ahead of V. The model's checks hold every entry to the bucket
  // order and each flow to its own order.
  task automatic bucket_change_rise(int delay);
    core_reset();
    write_slice(0, 0, 0, 8);
    write_slice(0, 0, 1, 4);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 1));
    repeat (21) void'(send_packet(0, 0, 20));
    wait_lanes_empty();
    wait_cycles(20);
    ready_mode[0] = READY_HIGH;
    send_idle(1, delay);
    for (int k = 0; k < 4; k++)
      void'(send_packet(1, 8 * k + 260, 50 + 20 * k));
    for (int k = 0; k < 4; k++)
      void'(send_packet(1, 8 * k + 260, 1));
    drain();
  endtask

  task automatic run_window();
    window_keeps_smallest();
    spill_to_full_bucket();
    spill_after_insert_with_dequeue();
    boundary_after_switch();
    for (int delay = 0; delay < 24; delay++)
      boundary_rise_race(delay);
    for (int slice = 0; slice < 4; slice++)
      for (int run = 24; run < 44; run++)
        spill_behind_refills(run, slice);
    for (int delay = 0; delay < 40; delay += 4) begin
      equal_ranks_at_boundary(delay, 4);
      equal_ranks_at_boundary(delay, 16);
    end
    for (int delay = 20; delay < 50; delay++)
      bucket_change_rise(delay);
    boundary_stress(12, 4);
    boundary_stress(12, 16);
    boundary_stress(6, 4);
    boundary_stress(6, 16);
    for (int delay = 16; delay < 44; delay += 2)
      bucket_order_case(delay);
    for (int delay = 4; delay <= 16; delay += 4)
      refill_waits_while_full(delay);
  endtask

  // Order cases of the spill path
  // Each case of a sweep is judged on its own and named in the log, so that
  // one run shows every timing at which an order rule breaks.
  function automatic void case_start();
    case_errors = model.errors;
    case_rules.delete();
    model.first_error = "";
    model.printed = 0;
    model.print_limit = CASE_PRINT_LIMIT;
  endfunction

  // The case's own check of a rule, against the error count before it
  function automatic void note_rule(int errors_before, string rule);
    if (model.errors != errors_before)
      case_rules.push_back(rule);
  endfunction

  function automatic void case_verdict(string name);
    string rules;
    if (model.errors == case_errors) begin
      $display("ORDER PASS %s", name);
      return;
    end
    rules = "";
    foreach (case_rules[i]) begin
      rules = {rules, (i == 0) ? "" : ", ", case_rules[i]};
      failed_names.push_back(name);
      failed_rules.push_back(case_rules[i]);
    end
    if (case_rules.size() == 0)
      rules = "rules checked by the model";
    $display("ORDER FAIL %s: %0d errors, broken: %s", name, model.errors - case_errors, rules);
  endfunction

  // deq0 runs once the queued traffic has settled, with the logs cleared
  task automatic release_deq0();
    wait_lanes_empty();
    wait_cycles(20);
    clear_logs();
    logging = 1;
    ready_mode[0] = READY_HIGH;
  endtask

  task automatic hold_deq0();
    ready_mode[0] = READY_LOW;
    wait_lanes_empty();
    wait_cycles(20);
  endtask

  // Drains the slice and checks that the handles left deq0 in this order
  task automatic finish_order_case(string name, int handles [$], string rule);
    int checked;
    drain();
    logging = 0;
    checked = model.errors;
    expect_sequence(name, 0, handles);
    note_rule(checked, rule);
    case_verdict(name);
  endtask

  // Packets of flows 0 to flows - 1, each sent from pipe 0, leave in order
  task automatic finish_flow_order_case(string name, int sent_flow [$], int sent_handle [$], int flows);
    int checked;
    drain();
    logging = 0;
    checked = model.errors;
    for (int b = 0; b < flows; b++) begin
      int flow_handles [$];
      foreach (sent_flow[i])
        if (sent_flow[i] == b)
          flow_handles.push_back(sent_handle[i]);
      expect_sequence(name, 0, flow_handles);
    end
    note_rule(checked, "order of each flow");
    case_verdict(name);
  endtask

  // Slice 0 at G = 12 and watermark 4, with deq0 held
  task automatic start_spill_case();
    case_start();
    core_reset();
    write_slice(0, 0, 0, 12);
    write_slice(0, 0, 1, 4);
    ready_mode[0] = READY_LOW;
  endtask

  // Slice 0 with G = 12 and watermark 4 refills a sorted run of flow 0 from
  // bucket 0, while new flows ranked below the run take the insert port in
  // every cycle, so the refills read meanwhile wait. deq0 then stops, the
  // window fills, and its largest entry, an earlier refill of flow 0, spills
  // to the head of the bucket behind those refills. Every packet of flow 0
  // came from pipe 0 and must leave in order. The new flows start run_cycles
  // after deq0 does, and deq0 stops stop_cycles after them.
  task automatic spill_head_one_flow(int run_cycles, int stop_cycles);
    string name;
    int flow_handles [$];
    name = $sformatf("spill to the head behind waiting refills, one flow, run %0d, stop %0d", run_cycles, stop_cycles);
    start_spill_case();
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 30) flow_handles.push_back(send_packet(0, 0, 10));
    release_deq0();
    wait_cycles(run_cycles);
    for (int k = 0; k < 40; k++)
      void'(send_packet(1, 8 * k + 260, 1));
    wait_cycles(stop_cycles);
    hold_deq0();
    finish_order_case(name, flow_handles, "order of flow 0");
  endtask

  // As above, but the bucket holds only eight entries of flow 0 when deq0
  // starts, and twenty more of flow 0 follow on pipe 0 once the refills have
  // begun. The refills then catch up with the tail writes and read slots
  // just written, some still in the spill buffer or passed on directly.
  task automatic spill_head_fed(int run_cycles, int stop_cycles);
    string name;
    int flow_handles [$];
    name = $sformatf("spill to the head behind waiting refills, fed run, run %0d, stop %0d", run_cycles, stop_cycles);
    start_spill_case();
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 8) flow_handles.push_back(send_packet(0, 0, 10));
    release_deq0();
    send_idle(0, 28);
    repeat (20) flow_handles.push_back(send_packet(0, 0, 10));
    wait_cycles(run_cycles);
    for (int k = 0; k < 40; k++)
      void'(send_packet(1, 8 * k + 260, 1));
    wait_cycles(stop_cycles);
    hold_deq0();
    finish_order_case(name, flow_handles, "order of flow 0");
  endtask

  // The same with equal ranks. Flows 0 and 8 have inverse weight 0 and last
  // tag 503, so each of their packets is ranked 503. Two sit at the tail of
  // the window and twenty more in a sorted run in bucket 0, all from pipe 0,
  // and every one of them must leave in the order in which it arrived.
  task automatic spill_head_equal_ranks(int run_cycles, int stop_cycles);
    string name;
    int tied [$];
    name = $sformatf("spill to the head behind waiting refills, equal ranks, run %0d, stop %0d", run_cycles, stop_cycles);
    start_spill_case();
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 from here on until deq0 runs
    tied.push_back(send_packet(0, 0, 500));
    tied.push_back(send_packet(0, 8, 500));
    send(0, flow_write_descriptor(0, 0, 0, 1'b0));
    send(0, flow_write_descriptor(8, 0, 0, 1'b0));
    repeat (WINDOW_DEPTH - 2) void'(send_packet(0, 24, 1));
    for (int k = 0; k < 20; k++)
      tied.push_back(send_packet(0, 8 * (k % 2), 64));
    release_deq0();
    wait_cycles(run_cycles);
    for (int k = 0; k < 40; k++)
      void'(send_packet(1, 8 * k + 260, 1));
    wait_cycles(stop_cycles);
    hold_deq0();
    finish_order_case(name, tied, "arrival order of equal ranks");
  endtask

  // Slice 0 with G = 12 and watermark 4 holds ranks 4 to 31 in its window
  // and a sorted run of flow 8 in bucket 1, ranks near 4,200 and up. As the
  // window drains, the reads of bucket 1 wait behind new flows ranked in
  // bucket 0, which take the insert port in every cycle. deq0 then stops,
  // the window fills with bucket 0 ranks, and the next one spills to the
  // empty bucket 0 while the refills of bucket 1 still wait. Enqueues have
  // ended well before deq0 runs again, so from then on the slice must give
  // every bucket 0 entry before any entry of bucket 1.
  task automatic spill_below_refills(int run_cycles, int stop_cycles);
    string name;
    int run_handles [$];
    longint quiet_cycle;
    int checked;
    name = $sformatf("spill to an empty lower bucket behind refills of the lowest, run %0d, stop %0d", run_cycles, stop_cycles);
    start_spill_case();
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 1));
    run_handles.push_back(send_packet(0, 8, 4200));
    repeat (29) run_handles.push_back(send_packet(0, 8, 10));
    release_deq0();
    wait_cycles(run_cycles);
    for (int k = 0; k < 48; k++)
      void'(send_packet(1, 8 * k + 260, 1));
    wait_cycles(stop_cycles);
    hold_deq0();
    quiet_cycle = cycle;
    drain();
    logging = 0;
    checked = model.errors;
    expect_bucket_order(name, 0, 12, quiet_cycle);
    note_rule(checked, "bucket order");
    checked = model.errors;
    expect_sequence(name, 0, run_handles);
    note_rule(checked, "order of flow 8");
    case_verdict(name);
  endtask

  // Slice 0 at the reset width and watermark 24 with deq0 held
  task automatic start_buffer_case();
    case_start();
    core_reset();
    write_slice(0, 0, 1, WINDOW_DEPTH - 4);
    ready_mode[0] = READY_LOW;
  endtask

  // Bucket 0 holds 60 ranks of flow 0, and deq0 runs, so the window is
  // refilled at one read a cycle across the four SRAMs. After a sweep of
  // delays, pipe 0 writes once to the tail of each of buckets 1 to 14 in
  // turn, four times over. Those buckets start empty, so each pass writes one
  // SRAM 14 times in a row while the refills take it every fourth cycle, and
  // the writes that lose queue up in the spill buffer. This takes the head of
  // every bucket to be slot 0 after reset, which the plan does not state.
  // The handles are kept in flat queues with their flow's number, because
  // one simulator mixes up the elements of an array of queues when pushes
  // to different elements alternate.
  task automatic spill_buffer_flood(int delay);
    string name;
    int sent_flow [$];
    int sent_handle [$];
    name = $sformatf("spill buffer flood, delay %0d", delay);
    start_buffer_case();
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 60) begin
      sent_flow.push_back(0);
      sent_handle.push_back(send_packet(0, 0, 1));
    end
    release_deq0();
    wait_cycles(delay);
    for (int pass = 0; pass < 4; pass++)
      for (int b = 1; b < 15; b++) begin
        sent_flow.push_back(b);
        sent_handle.push_back(send_packet(0, 4 * b, (pass == 0) ? 1024 * b + 300 : 1));
      end
    finish_flow_order_case(name, sent_flow, sent_handle, 15);
  endtask

  // Bucket 0 holds six ranks of flow 0 when deq0 starts, and twelve more
  // follow on pipe 0 back to back after feed_delay cycles, so that the
  // refills run just behind the tail and take slots still in the spill
  // buffer. Right behind them on the same pipe come 30 new flows ranked
  // below the bucket, which take the insert port in every cycle, so those
  // refills wait. deq0 stops stop_cycles after the new flows are sent, the
  // window fills, and a spill puts the waiting refills back. At none of these
  // timings does the probe see a refill from the spill buffer put back.
  task automatic buffered_refill_put_back(int feed_delay, int stop_cycles);
    string name;
    int flow_handles [$];
    name = $sformatf("spill behind refills taken from the spill buffer, delay %0d, stop %0d", feed_delay, stop_cycles);
    start_buffer_case();
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 6) flow_handles.push_back(send_packet(0, 0, 20));
    release_deq0();
    send_idle(0, feed_delay);
    repeat (12) flow_handles.push_back(send_packet(0, 0, 20));
    for (int k = 0; k < 30; k++)
      void'(send_packet(0, 4 * k + 64, 1));
    wait_cycles(feed_delay + 12 + stop_cycles);
    hold_deq0();
    finish_order_case(name, flow_handles, "order of flow 0");
  endtask

  // Slice 0 at the reset width and watermark 24, with deq0 held. The window
  // holds 28 ranks of 50, and a spill of 100 and two tail writes after it
  // make bucket 0 the lowest. Buckets 1 to 14 each hold one packet of a flow
  // of their own in slot 0, and bucket 1 a second one in slot 1. Once deq0
  // runs, the refills read slot 0 and slot 1 of one bucket after the other,
  // so they take SRAMs 0 and 1 in turn. After a sweep of delays, the flows of
  // buckets 2 to 14 send a second packet each, back to back on pipe 0, so
  // that every write goes to slot 1 of its bucket in SRAM 1. The writes to
  // buckets 2 to 7 land before those buckets are read, and the writes to
  // buckets 8 to 14 go between them, upper first where upper_first is set.
  // Every write that meets a read of SRAM 1 waits in the spill buffer, and
  // the buffer cannot drain into SRAM 1 while the next write holds it, so at
  // some delays it holds six entries before the ready falls and the writes
  // stop. Its eight slots are never all filled: the ready falls once four
  // are held, and at most three of the writes still on their way can meet a
  // read of their SRAM. Every flow must leave in order. Like the flood, this
  // takes the head of every bucket to be slot 0 after reset.
  task automatic spill_buffer_six_deep(int delay, bit upper_first);
    string name;
    int sent_flow [$];
    int sent_handle [$];
    int lower;
    int upper;
    name = $sformatf("spill buffer six deep, delay %0d, %s", delay, upper_first ? "upper buckets first" : "lower buckets first");
    start_buffer_case();
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 until deq0 runs. Flow 640 + 4b keeps to bucket b.
    for (int k = 0; k < WINDOW_DEPTH; k++)
      void'(send_packet(0, 512 + 4 * k, 47));
    for (int k = 0; k < 3; k++) begin
      sent_flow.push_back(0);
      sent_handle.push_back(send_packet(0, 640, (k == 0) ? 97 : 100));
    end
    for (int b = 1; b < 15; b++) begin
      sent_flow.push_back(b);
      sent_handle.push_back(send_packet(0, 640 + 4 * b, 1024 * b + 97));
    end
    sent_flow.push_back(1);
    sent_handle.push_back(send_packet(0, 644, 100));
    release_deq0();
    wait_cycles(delay);
    lower = 2;
    upper = 8;
    for (int k = 0; k < 13; k++) begin
      int b;
      if (((k % 2 == 0) == upper_first) || lower > 7)
        b = upper++;
      else
        b = lower++;
      sent_flow.push_back(b);
      sent_handle.push_back(send_packet(0, 640 + 4 * b, 400));
    end
    finish_flow_order_case(name, sent_flow, sent_handle, 15);
  endtask

  // The window holds 28 ranks of 50 and bucket 0 only rank 500 of flow 100.
  // deq0 runs for run_cycles, and 500 is read once the window is below the
  // watermark. The next packet of flow 100, rank 600, goes to the tail of
  // bucket 0 at the head of a stream of new flows ranked below 500 on pipe 0,
  // sent arrival cycles after deq0 starts (before it where negative). Where
  // 600 is decided in the cycle in which 500 is read, the read of its slot
  // meets its own tail write and takes the entry from the write. The stream
  // then holds the insert port in every cycle, so both refills wait until
  // the window fills and a spill puts them back.
  task automatic spill_behind_tail_write(int arrival, int run_cycles);
    string name;
    int flow_handles [$];
    name = $sformatf("spill behind a refill taken from a tail write, arrival %0d, run %0d", arrival, run_cycles);
    start_buffer_case();
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 until deq0 runs, and 50 once it does
    for (int k = 0; k < WINDOW_DEPTH; k++)
      void'(send_packet(0, 512 + 4 * k, 47));
    flow_handles.push_back(send_packet(0, 100, 497));
    wait_lanes_empty();
    wait_cycles(20);
    clear_logs();
    logging = 1;

    // New flows alternate between the two banks of slice 0
    send_idle(0, (arrival > 0) ? arrival : 0);
    flow_handles.push_back(send_packet(0, 100, 100));
    for (int k = 1; k <= 16; k++)
      void'(send_packet(0, 128 + 8 * k + 4 * ((k + 1) % 2), 100));
    wait_cycles((arrival < 0) ? -arrival : 0);
    ready_mode[0] = READY_HIGH;
    wait_cycles(run_cycles);
    hold_deq0();
    finish_order_case(name, flow_handles, "order of flow 100");
  endtask

  // Cases of one sweep, named by their prefix, that broke one rule
  function automatic void report_sweep(string prefix, string rule, int total);
    int failed;
    failed = 0;
    foreach (failed_names[i])
      if (failed_names[i].substr(0, prefix.len() - 1) == prefix && failed_rules[i] == rule)
        failed++;
    $display("ORDER SUMMARY %s: %s broken at %0d of %0d timings", prefix, rule, failed, total);
  endfunction

  task automatic run_spill_order();
    for (int stop = 4; stop <= 12; stop += 4)
      for (int run = 10; run < 40; run++)
        spill_head_one_flow(run, stop);
    for (int stop = 4; stop <= 12; stop += 4)
      for (int run = 10; run < 50; run++)
        spill_head_fed(run, stop);
    for (int stop = 4; stop <= 12; stop += 4)
      for (int run = 10; run < 40; run++)
        spill_head_equal_ranks(run, stop);
    for (int stop = 4; stop <= 12; stop += 4)
      for (int run = 10; run < 40; run++)
        spill_below_refills(run, stop);
    report_sweep("spill to the head behind waiting refills, one flow", "order of flow 0", 90);
    report_sweep("spill to the head behind waiting refills, fed run", "order of flow 0", 120);
    report_sweep("spill to the head behind waiting refills, equal ranks", "arrival order of equal ranks", 90);
    report_sweep("spill to an empty lower bucket behind refills of the lowest", "bucket order", 90);
    report_sweep("spill to an empty lower bucket behind refills of the lowest", "order of flow 8", 90);

    for (int delay = 0; delay < 40; delay += 2)
      spill_buffer_flood(delay);
    for (int delay = 0; delay <= 8; delay++)
      for (int stop = 0; stop <= 12; stop += 3)
        buffered_refill_put_back(delay, stop);
    for (int run = 6; run <= 14; run += 4)
      for (int arrival = -6; arrival < 6; arrival++)
        spill_behind_tail_write(arrival, run);
    for (int delay = 0; delay < 10; delay++) begin
      spill_buffer_six_deep(delay, 1);
      spill_buffer_six_deep(delay, 0);
    end
    report_sweep("spill buffer flood", "order of each flow", 20);
    report_sweep("spill behind refills taken from the spill buffer", "order of flow 0", 45);
    report_sweep("spill behind a refill taken from a tail write", "order of flow 100", 36);
    report_sweep("spill buffer six deep", "order of each flow", 20);
    report_reach();
  endtask

  // A case that never reached its target tested nothing, so a zero count
  // fails. The sign-off build has no probe and only notes that.
  function automatic void report_reach();
    if (!reach_counted) begin
      if (test_name == "spill_order") begin
        $display("ORDER FAIL reach: the spill buffer probe is not compiled in");
        error("spill buffer reach not counted");
      end else
        $display("ORDER REACH not counted in this build");
      return;
    end
    $display("ORDER REACH spill buffer depth >= 4: %0d cycles, >= 6: %0d cycles (deepest %0d of %0d); put-back of a buffered refill: %0d times",
             reach_deep_cycles, reach_six_cycles, reach_deepest, BUFFER_SLOTS, reach_restores);
    if (reach_deep_cycles == 0) begin
      $display("ORDER FAIL reach: the spill buffer never held four entries");
      error("spill buffer depth of four never reached");
    end
    if (reach_six_cycles == 0) begin
      $display("ORDER FAIL reach: the spill buffer never held six entries");
      error("spill buffer depth of six never reached");
    end
    if (reach_restores == 0) begin
      $display("ORDER FAIL reach: no refill taken from the spill buffer was put back by a spill");
      error("put-back of a buffered refill never reached");
    end
  endfunction

  // Open review cases
  // Each case sweeps the timing of its stimulus, judges every timing on its
  // own, prints the timings that fail and ends with one REVIEW line.
  int next_flow;
  int sweep_total;
  int sweep_failed;
  int sweep_errors;
  string sweep_example;
  int probe_checked;
  int probe_late;
  int probe_worst;
  string probe_worst_timing;
  int probe_worst_rank;
  int probe_worst_ahead;
  int probe_worst_queued;
  int probe_skipped;
  int probe_watched = -1;
  int probe_queued;
  int probe_hits;
  int probe_misses;

  // S13 reach. Slice 0's bucket control is read only to count the timings
  // that hit each case's coincidence, and only in a build with REVIEW_REACH,
  // because a netlist has none of these names. Without it nothing counts as
  // reached and S13 fails.
  localparam int REACH_NONE = 0;
  localparam int REACH_SPILL = 1;
  localparam int REACH_RAISE = 2;
  localparam int REACH_LAST_INSERT = 3;

  int reach_kind = REACH_NONE;
  int reach_first;
  int reach_second;
  int reach_last;
  bit reach_hit;
  bit reach_extra;
  longint reach_cycle;
  int reach_hits;
  int reach_extras;

  function automatic void sweep_start();
    sweep_total = 0;
    sweep_failed = 0;
    sweep_errors = 0;
    sweep_example = "";
    probe_checked = 0;
    probe_late = 0;
    probe_worst = 0;
    probe_worst_timing = "";
    probe_worst_rank = -1;
    probe_worst_ahead = 0;
    probe_worst_queued = -1;
    probe_skipped = 0;
    probe_hits = 0;
    probe_misses = 0;
    reach_hits = 0;
    reach_extras = 0;
  endfunction

  function automatic void timing_verdict(string name);
    int found;
    found = model.errors - case_errors;
    sweep_total++;
    if (found == 0)
      return;
    sweep_failed++;
    sweep_errors += found;
    if (sweep_example.len() == 0)
      sweep_example = {name, ": ", model.first_error};
    $display("REVIEW TIMING FAIL %s: %0d errors", name, found);
  endfunction

  function automatic string sweep_figure();
    if (sweep_failed == 0)
      return $sformatf("no errors at %0d timings", sweep_total);
    return $sformatf("%0d errors at %0d of %0d timings, first at %s", sweep_errors, sweep_failed, sweep_total,
                     sweep_example);
  endfunction

  // Slice 0 flows 100 and up, clear of the flows that the cases name
  function automatic int fresh_flow();
    next_flow += 4;
    return next_flow;
  endfunction

  // Flow 56 takes last tag `tag` on slice 0 and inverse weight 0, so each of
  // its packets there is ranked max(tag, V). A flow write that moved it from
  // another slice would reset the tag, so the tag comes from a packet that is
  // dropped at a full bucket 0. Its rewind comes after the flow write of
  // weight 0 and takes nothing off. The fill is flow 52 with weight 0, ranked
  // V, so V of slice 0 stays where it was, which is 0 right after a reset.
  // Bucket 0 is widened for the packet while it lies above 2^G.
  task automatic preset_tag(int tag);
    int width_before;
    int dropped;
    int waited;
    width_before = model.width(0);
    if ((tag >> width_before) != 0)
      write_slice(0, 0, 0, WIDTH_MAX);
    ready_mode[0] = READY_LOW;
    send(0, flow_write_descriptor(52, 0, 0, 1'b0));
    repeat (SLICE_FILL) void'(send_packet(0, 52, 1));
    dropped = send_packet(0, 56, tag);
    send(0, flow_write_descriptor(56, 0, 0, 1'b0));
    wait_lanes_empty();
    waited = 0;
    while (model.outstanding.exists(dropped) && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (model.outstanding.exists(dropped))
      error($sformatf("tag preset: handle %0d of flow 56 was not dropped at the full bucket 0", dropped));
    drain();
    if (model.width(0) != width_before)
      write_slice(0, 0, 0, width_before);
  endtask

  // A handle held the smallest rank of slice 0 at its transfer when nothing
  // at or below its rank left the slice afterwards. The first HELD_ENTRIES
  // on deq0 from that cycle on may have left the slice before it.
  function automatic bit smallest_at_transfer(int handle);
    int seen;
    seen = 0;
    for (int i = 0; i < deq_log[0].size(); i++) begin
      if (deq_log_cycle[0][i] < enq_cycle_of[handle] || deq_log[0][i] == handle)
        continue;
      seen++;
      if (seen > HELD_ENTRIES && rank_log[deq_log[0][i]] <= rank_log[handle])
        return 0;
    end
    return 1;
  endfunction

  // Entries of its bucket ahead of a probe written to the tail, counted only
  // where REVIEW_REACH lets the bench read slice 0's bucket control
`ifdef REVIEW_REACH
  localparam bit QUEUED_COUNTED = 1;

  always @(negedge clk)
    if (probe_watched >= 0 && dut.u_slice0.u_bucket_ctrl.direct_valid && dut.u_slice0.u_bucket_ctrl.write_done &&
        int'(dut.u_slice0.u_bucket_ctrl.direct_entry[15:0]) == probe_watched)
      probe_queued = int'(dut.u_slice0.u_bucket_ctrl.count[dut.u_slice0.u_bucket_ctrl.direct_bucket]);
`else
  localparam bit QUEUED_COUNTED = 0;
`endif

  // Latency limit of a probe that held the smallest rank, from enq to deq.
  // The worst timing keeps its rank and the entries that left deq0 between
  // the probe's transfer and the probe.
  function automatic void check_probe_latency(string name, int probe, string timing = "");
    int place;
    int latency;
    int ahead;
    place = log_position(0, probe);
    if (place < 0 || !smallest_at_transfer(probe))
      return;
    latency = int'(deq_log_cycle[0][place] - enq_cycle_of[probe]);
    probe_checked++;
    if (latency > probe_worst) begin
      ahead = 0;
      for (int i = 0; i < place; i++)
        if (deq_log_cycle[0][i] >= enq_cycle_of[probe])
          ahead++;
      probe_worst = latency;
      probe_worst_timing = timing;
      probe_worst_rank = rank_log[probe];
      probe_worst_ahead = ahead;
      probe_worst_queued = probe_queued;
    end
    if (latency > LATENCY_LIMIT) begin
      probe_late++;
      error($sformatf("%s: rank %0d held the smallest rank of slice 0 and took %0d cycles from enq to deq",
                      name, rank_log[probe], latency));
    end
  endfunction

  // Reset, watermark and flow numbering of one timing
  task automatic open_case(int watermark);
    core_reset();
    if (watermark != DEFAULT_WATERMARK)
      write_slice(0, 0, 1, watermark);
    next_flow = 96;
  endtask

  // Setup of the probes behind a front part: flow 56's next packet is ranked
  // probe_rank, the window holds WINDOW_DEPTH ranks of 50 with deq0 held, and
  // a rank of 100 spills into bucket 0 and makes it the lowest. V is 3 from
  // here on until deq0 runs.
  task automatic start_probe_case(int probe_rank, int watermark);
    case_start();
    open_case(watermark);
    preset_tag(probe_rank);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 47));
    void'(send_packet(0, fresh_flow(), 97));
  endtask

  // Flow 56 sends its probe send_cycle cycles after deq0 starts. Where it
  // left ranked probe_rank and held the smallest rank of the slice, it must
  // be on deq0 within 10 cycles.
  task automatic send_probe(string name, int probe_rank, int send_cycle);
    int probe;
    release_deq0();
    wait_cycles(send_cycle);
    probe = send_packet(2, 56, 64);
    drain();
    logging = 0;

    if (rank_log.exists(probe) && rank_log[probe] == probe_rank)
      check_probe_latency(name, probe);
    timing_verdict(name);
  endtask

  // S8: with G = 10, a full window of rank 50 and a spill of 100 make bucket
  // 0 the lowest. Twenty ranks of 900 follow, then 200, 400 and 600, so 200
  // starts a run behind a front part of 21 entries. Flow 56 then sends its
  // probe, ranked probe_rank while V stays below.
  //
  // With spill_onto_front, rank 97 follows while the window still holds its
  // 50s. It goes into the full window and is the largest there, so it
  // spills itself to the head of bucket 0. Its rank lies below the boundary
  // of 100, so the front part of 97, 100 and the 900s stays sorted. A spill
  // at the boundary itself cannot be made here, because a rank of 100 is not
  // below it and goes to the tail, and every entry of the window lies below
  // it.
  task automatic front_part_probe(int probe_rank, int watermark, int send_cycle, bit spill_onto_front);
    string name;
    if (spill_onto_front)
      name = $sformatf("S8 spill of 97, rank %0d, watermark %0d, sent %0d cycles after deq0 starts", probe_rank,
                       watermark, send_cycle);
    else
      name = $sformatf("S8 rank %0d, watermark %0d, sent %0d cycles after deq0 starts", probe_rank, watermark,
                       send_cycle);
    start_probe_case(probe_rank, watermark);
    repeat (20) void'(send_packet(0, fresh_flow(), 897));
    void'(send_packet(0, fresh_flow(), 197));
    void'(send_packet(0, fresh_flow(), 397));
    void'(send_packet(0, fresh_flow(), 597));
    if (spill_onto_front)
      void'(send_packet(0, fresh_flow(), 94));
    send_probe(name, probe_rank, send_cycle);
  endtask

  // S8, one refill behind the run: with G = 12 and a full window of rank 50,
  // bucket 0 takes a sorted run from 200 to 4,000 in steps of 100, and deq0
  // starts. The probe of a new flow sent send_cycle cycles later is ranked
  // V + cost. The spine's V trails the slice's by a few cycles, so the cost
  // is swept over two steps of the run to put the probe between the last
  // rank refilled and the next. It must be on deq0 within 10 cycles where it
  // held the smallest rank. The row's own second probe (300 once 200 has
  // left) cannot be made at the ports. At the watermarks swept, the 900s of
  // the front part leave ahead of 200 and take V past 300.
  task automatic run_lag_probe(int watermark, int cost, int send_cycle);
    string name;
    int probe;
    name = $sformatf("S8 run, watermark %0d, cost %0d, sent %0d cycles after deq0 starts", watermark, cost,
                     send_cycle);
    case_start();
    open_case(watermark);
    write_slice(0, 0, 0, 12);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 47));
    for (int k = 0; k <= 38; k++)
      void'(send_packet(0, fresh_flow(), 197 + 100 * k));
    release_deq0();
    wait_cycles(send_cycle);
    probe = send_packet(2, fresh_flow(), cost);
    drain();
    logging = 0;

    check_probe_latency(name, probe);
    timing_verdict(name);
  endtask

  // S9: with G = 10, rank 700 of flow 56 spills from a full window of rank
  // 50 into bucket 0, the lowest, and bucket 1 holds ranks 1,100 to 1,190.
  // deq0 starts, and after run_cycles up to five new flows ranked near 630
  // take the insert port in turn, followed by a second packet of flow 56,
  // again ranked 700 while V stays below. Both packets of flow 56 came from
  // pipe 0 and must leave in that order.
  task automatic equal_ranks_at_switch(int watermark, int interferers, int run_cycles);
    string name;
    int first;
    int probe;
    name = $sformatf("S9 watermark %0d, %0d enqueues ahead, sent %0d cycles after deq0 starts", watermark,
                     interferers, run_cycles);
    case_start();
    open_case(watermark);
    preset_tag(700);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 47));
    first = send_packet(0, 56, 64);
    for (int k = 0; k < 10; k++)
      void'(send_packet(0, fresh_flow(), 1097 + 10 * k));
    release_deq0();
    wait_cycles(run_cycles);
    repeat (interferers) void'(send_packet(0, fresh_flow(), 580));
    probe = send_packet(0, 56, 64);
    drain();
    logging = 0;
    if (rank_log.exists(probe) && rank_log[probe] == 700)
      probe_hits++;
    expect_sequence(name, 0, '{first, probe});
    timing_verdict(name);
  endtask

  // S10 as the row gives it: G = 10 and a watermark of 2 to 7. The window
  // holds ranks 4 to 31 and bucket 5 a sorted run of flow 8 from 5,200. Once
  // deq0 has run for run_cycles, new flows ranked near 2,100 arrive in every
  // cycle, deq0 stops stop_cycles later, and the full window spills into the
  // empty bucket 2 while a refill of bucket 5 may be in flight. Once
  // enqueues have ended, every bucket 2 entry must leave before any entry of
  // bucket 5.
  task automatic spill_below_inflight(int watermark, int run_cycles, int stop_cycles);
    string name;
    int run_handles [$];
    longint quiet_cycle;
    name = $sformatf("S10 spill to bucket 2, watermark %0d, run %0d, stop %0d", watermark, run_cycles, stop_cycles);
    case_start();
    open_case(watermark);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 1));
    run_handles.push_back(send_packet(0, 8, 5197));
    repeat (9) run_handles.push_back(send_packet(0, 8, 10));
    release_deq0();
    wait_cycles(run_cycles);
    repeat (48) void'(send_packet(1, fresh_flow(), 2100));
    wait_cycles(stop_cycles);
    hold_deq0();
    quiet_cycle = cycle;
    drain();
    logging = 0;
    expect_bucket_order(name, 0, 10, quiet_cycle);
    expect_sequence(name, 0, run_handles);
    timing_verdict(name);
  endtask

  // S10 by a tail write: G = 10. The window holds ranks 4 to 31, bucket 1
  // (the lowest) holds one or two entries from 1,100, and bucket 3 a sorted
  // run of flow 8 from 3,100, with bucket 2 empty. The reads of bucket 3 may
  // start while the last reads of bucket 1 are in flight. After run_cycles
  // flow 56 sends a packet ranked 2,500, which goes to the tail of bucket 2
  // and must leave before every entry of bucket 3 still queued.
  task automatic tail_write_between(int watermark, int low_entries, int run_cycles);
    string name;
    int probe;
    name = $sformatf("S10 tail write to bucket 2, watermark %0d, %0d in bucket 1, sent %0d cycles after deq0 starts",
                     watermark, low_entries, run_cycles);
    case_start();
    open_case(watermark);
    preset_tag(2500);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH) void'(send_packet(0, 0, 1));
    for (int k = 0; k < low_entries; k++)
      void'(send_packet(0, fresh_flow(), 1097 + 50 * k));
    void'(send_packet(0, 8, 3097));
    repeat (11) void'(send_packet(0, 8, 10));
    release_deq0();
    wait_cycles(run_cycles);
    probe = send_packet(2, 56, 64);
    drain();
    logging = 0;
    if (rank_log.exists(probe) && rank_log[probe] == 2500)
      probe_hits++;
    timing_verdict(name);
  endtask

  // S11: with G = 10, flow 56 has last tag 1,000 and inverse weight 0. Slice
  // 0 holds ranks 100 to 1,000 in steps of 100, then next_rank and forty more
  // from there in steps of 100. deq0 starts, and after run_cycles flow 56
  // sends its probe, ranked 1,000 where its tag used a V from before
  // next_rank left, and four new flows follow. A probe decided as the base
  // moves past 1,000 must be raised to the new base and leave in rank order.
  task automatic base_move_probe(int next_rank, int run_cycles);
    string name;
    int probe;
    name = $sformatf("S11 next rank %0d, sent %0d cycles after deq0 starts", next_rank, run_cycles);
    case_start();
    open_case(DEFAULT_WATERMARK);
    preset_tag(1000);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);
    for (int k = 1; k <= 10; k++)
      void'(send_packet(0, fresh_flow(), 100 * k - 3));
    void'(send_packet(0, fresh_flow(), next_rank - 3));
    for (int k = 1; k <= 40; k++)
      void'(send_packet(0, fresh_flow(), next_rank - 3 + 100 * k));
    release_deq0();
    wait_cycles(run_cycles);
    probe = send_packet(2, 56, 64);
    repeat (4) void'(send_packet(2, fresh_flow(), 2000));
    drain();
    logging = 0;
    if (rank_log.exists(probe) && rank_log[probe] == 1000)
      probe_misses++;
    else if (rank_log.exists(probe) && rank_log[probe] % 1024 == 0)
      probe_hits++;
    timing_verdict(name);
  endtask

  // S12: with G = 10, a full window of rank 50 and a spill of 100 make
  // bucket 0 the lowest. Rank 1,100 and twenty of 1,900 then go to the tail
  // of bucket 1, whose order the slice does not follow while it lies above.
  // Once bucket 0 has emptied, bucket 1 is the lowest with all of them in a
  // front part in any order and the boundary at 1,100. Flow 56 sends its
  // probe send_cycle cycles after deq0 starts, ranked 1,150 while V stays
  // below. It is not below the boundary, so the interface puts it behind
  // the 1,900s still in the bucket, and where it held the smallest rank it
  // misses the 10-cycle limit. The case stays in as a known miss.
  task automatic new_lowest_probe(int watermark, int send_cycle);
    start_probe_case(1150, watermark);
    void'(send_packet(0, fresh_flow(), 1097));
    repeat (20) void'(send_packet(0, fresh_flow(), 1897));
    send_probe($sformatf("S12 rank 1150, watermark %0d, sent %0d cycles after deq0 starts", watermark, send_cycle),
               1150, send_cycle);
  endtask

  // Packet of a flow of its own on pipe 0, ranked V + cost. The flow write
  // ahead of it resets the tag to V and sets the inverse weight to the cost,
  // which a length of 256 then gives exactly.
  function automatic int send_costed(int cost);
    int flow;
    flow = fresh_flow();
    send(0, flow_write_descriptor(flow, cost, 0, 1'b1));
    return send_packet(0, flow, 256);
  endfunction

  // Slice 0 for S12A to S12C, with G = 10 and V at 0 until deq0 runs. Three
  // ranks of 0, eight cycles apart, wait in the top's deq port, and ranks
  // 1,124 to 1,151 fill the window. Bucket 1 takes low_ranks[0] by a spill, which
  // makes it the lowest, and low_ranks[1] at its tail. Bucket 2 takes a1 =
  // 2,098 and behind it `behind` ranks from 2,548 up, a sorted run that the
  // slice does not follow while bucket 1 is the lowest. With bucket2_first,
  // bucket 2 takes its ranks before bucket 1 does, so it is the lowest and
  // follows its run until the spill into bucket 1 takes that from it.
  task automatic start_new_lowest(int watermark, int behind, bit bucket2_first, int low_ranks [2]);
    case_start();
    open_case(watermark);
    ready_mode[0] = READY_LOW;
    for (int k = 0; k < HELD_ENTRIES; k++) begin
      void'(send_costed(0));
      send_idle(0, 6);
    end
    for (int rank = 1124; rank <= 1151; rank++)
      void'(send_costed(rank));
    if (!bucket2_first)
      foreach (low_ranks[i])
        void'(send_costed(low_ranks[i]));
    void'(send_costed(2098));
    for (int k = 0; k < behind; k++)
      void'(send_costed(2548 + k));
    if (bucket2_first)
      foreach (low_ranks[i])
        void'(send_costed(low_ranks[i]));
  endtask

  // S12A and S12B: bucket 1 holds 1,974 and 1,984. Once it has emptied,
  // bucket 2 is the lowest with every entry in its front part and the
  // boundary at a1. send_cycle cycles after deq0 starts, a new flow sends
  // 150 bytes on pipe 3, ranked V + 150. Once a1 has left, that is the
  // smallest rank of the slice, at or above the boundary, and it must still
  // be on deq0 within 10 cycles.
  task automatic new_lowest_port_probe(string label, int behind, bit bucket2_first, int send_cycle);
    string timing;
    string name;
    int probe;
    timing = $sformatf("sent %0d cycles after deq0 starts", send_cycle);
    name = $sformatf("%s %0d behind a1, %s", label, behind, timing);
    start_new_lowest(DEFAULT_WATERMARK, behind, bucket2_first, '{1974, 1984});
    release_deq0();
    wait_cycles(send_cycle);
    probe = send_packet(3, fresh_flow(), 150);
    probe_watched = probe;
    probe_queued = -1;
    drain();
    logging = 0;
    probe_watched = -1;

    check_probe_latency(name, probe, timing);
    timing_verdict(name);
  endtask

  // S12C, a whole bucket ahead of the probe. As above with 63 ranks behind
  // a1, but bucket 1 holds 1,152 and 1,153, so V stays below 1,154 until a1
  // leaves. The probe's flow has inverse weight 0, so it is ranked V and
  // holds the smallest rank at every timing after a1 has left. send_cycle
  // cycles after deq0 starts, `added` new flows of 1,500 bytes follow on
  // pipe 0, one a cycle. Ranked V + 1,500, they go to bucket 2 above the
  // probe while V is below 1,572 and take the slots that bucket 2 frees as
  // it is refilled. The probe follows on pipe 3 in the cycle after the last
  // of them. A timing with a drop is left unjudged, since its rewind
  // contends for the banks.
  task automatic full_bucket_probe(int watermark, int added, int send_cycle);
    string timing;
    string name;
    int probe_flow;
    int probe;
    timing = $sformatf("%0d added, sent %0d cycles after deq0 starts", added, send_cycle);
    name = $sformatf("S12C watermark %0d, %s", watermark, timing);
    start_new_lowest(watermark, 63, 0, '{1152, 1153});
    probe_flow = fresh_flow();
    send(0, flow_write_descriptor(probe_flow, 0, 0, 1'b1));
    release_deq0();
    wait_cycles(send_cycle);
    repeat (added) void'(send_packet(0, fresh_flow(), 1500));
    send_idle(3, added);
    probe = send_packet(3, probe_flow, 64);
    probe_watched = probe;
    probe_queued = -1;
    drain();
    logging = 0;
    probe_watched = -1;

    if (drop_log.size() == 0)
      check_probe_latency(name, probe, timing);
    else
      probe_skipped++;
    timing_verdict(name);
  endtask

  // Figures of one probe sweep
  function automatic string probe_figure(string label);
    string queued;
    if (probe_checked == 0)
      return $sformatf("%s: the probe never held the smallest rank", label);
    if (!QUEUED_COUNTED)
      queued = "bucket not read in this build";
    else if (probe_worst_queued < 0)
      queued = "not written to a bucket";
    else
      queued = $sformatf("written behind %0d entries of its bucket", probe_worst_queued);
    return $sformatf("%s: worst %0d cycles (rank %0d, %s, %s, %0d left deq0 ahead of it), late at %0d of %0d", label,
                     probe_worst, probe_worst_rank, probe_worst_timing, queued, probe_worst_ahead, probe_late,
                     probe_checked);
  endfunction

  function automatic void reach_watch(int kind, int first, int second, int last);
    reach_kind = kind;
    reach_first = first;
    reach_second = second;
    reach_last = last;
    reach_hit = 0;
    reach_extra = 0;
  endfunction

  function automatic void reach_count();
    reach_hits += reach_hit;
    reach_extras += reach_extra;
    reach_kind = REACH_NONE;
  endfunction

`ifdef REVIEW_REACH
  function automatic bit watched(logic [60:0] entry);
    return int'(entry[15:0]) == reach_first || int'(entry[15:0]) == reach_second;
  endfunction

  always @(negedge clk) begin
    case (reach_kind)

      // The second packet decided while the first spills into an empty slice,
      // and a dequeue in the next cycle
      REACH_SPILL:
        if (dut.u_slice0.u_bucket_ctrl.enq_valid && int'(dut.u_slice0.u_bucket_ctrl.enq_entry[15:0]) == reach_second &&
            dut.u_slice0.u_bucket_ctrl.spill_valid && dut.u_slice0.u_bucket_ctrl.write_done &&
            !dut.u_slice0.u_bucket_ctrl.direct_valid && !dut.u_slice0.u_bucket_ctrl.low_valid &&
            int'(dut.u_slice0.u_bucket_ctrl.write_entry[15:0]) == reach_first) begin
          reach_hit = 1;
          reach_cycle = cycle;
        end else if (reach_hit && cycle == reach_cycle + 1 && dut.u_slice0.u_bucket_ctrl.take)
          reach_extra = 1;

      // A tail write chosen while a refill of the run above its rank is inserted
      REACH_RAISE: begin
        if (dut.u_slice0.u_bucket_ctrl.direct_valid && dut.u_slice0.u_bucket_ctrl.write_done &&
            int'(dut.u_slice0.u_bucket_ctrl.direct_entry[15:0]) == reach_first &&
            dut.u_slice0.u_bucket_ctrl.insert_valid && dut.u_slice0.u_bucket_ctrl.insert_refill &&
            dut.u_slice0.u_bucket_ctrl.front_count == 7'd0 &&
            dut.u_slice0.u_bucket_ctrl.insert_entry[59:40] > dut.u_slice0.u_bucket_ctrl.direct_entry[59:40])
          reach_hit = 1;
        if (dut.u_slice0.u_bucket_ctrl.store_to_pool && int'(dut.u_slice0.u_bucket_ctrl.store_data[15:0]) == reach_first &&
            reach_hit)
          reach_extra = 1;
      end

      // A packet decided, or its bucket write chosen, as the lowest bucket's last refill is inserted
      REACH_LAST_INSERT:
        if (dut.u_slice0.u_bucket_ctrl.insert_valid && dut.u_slice0.u_bucket_ctrl.insert_refill &&
            int'(dut.u_slice0.u_bucket_ctrl.insert_entry[15:0]) == reach_last) begin
          if (dut.u_slice0.u_bucket_ctrl.enq_valid && watched(dut.u_slice0.u_bucket_ctrl.enq_entry))
            reach_hit = 1;
          if (dut.u_slice0.u_bucket_ctrl.direct_valid && watched(dut.u_slice0.u_bucket_ctrl.direct_entry))
            reach_extra = 1;
        end

      default: ;
    endcase
  end
`endif

  // Order checks of one S13 timing. Every entry that leaves after the cycle
  // by which the second packet sat in slice 0 is held to bucket order.
  function automatic void check_pair(string name, int first, int second, bit same_order);
    if (!rank_log.exists(first) || !rank_log.exists(second)) begin
      error($sformatf("%s: handle %0d or %0d never left deq0", name, first, second));
      return;
    end
    if (same_order || rank_log[first] == rank_log[second])
      expect_sequence(name, 0, '{first, second});
    expect_bucket_order(name, 0, 10, enq_cycle_of[second] + ARRIVAL_CYCLES);
  endfunction

  // S13, a decision in the cycle of a spill: with G = 10 and deq0 held, the
  // window holds 28 entries of rank 100 and every bucket is empty. The first
  // packet, ranked 200, finds the window full and spills into bucket 0, and
  // the second follows gap cycles later, ranked 200 from another flow or 264
  // from the same flow. deq0 starts start_cycle cycles after the first is
  // sent. The second packet is judged against the boundary that the spill
  // sets, so it must leave after the first.
  task automatic spill_cycle_decision(int watermark, bit one_flow, int gap, int start_cycle);
    string name;
    int flow;
    int first;
    int second;
    name = $sformatf("S13 spill cycle, %s, watermark %0d, gap %0d, deq0 from %0d", one_flow ? "one flow" : "two flows",
                     watermark, gap, start_cycle);
    case_start();
    open_case(watermark);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 from here on until deq0 runs
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 97));
    wait_lanes_empty();
    wait_cycles(20);
    clear_logs();
    logging = 1;
    flow = fresh_flow();
    first = send_packet(0, flow, 197);
    send_idle(0, gap);
    second = one_flow ? send_packet(0, flow, 64) : send_packet(0, fresh_flow(), 197);
    reach_watch(REACH_SPILL, first, second, -1);
    wait_cycles(start_cycle);
    ready_mode[0] = READY_HIGH;
    drain();
    logging = 0;
    reach_count();
    check_pair(name, first, second, one_flow);
    timing_verdict(name);
  endtask

  // S13, a raise against a tail write: flow 56 has tag 250 and inverse
  // weight 0. With G = 10, deq0 held and a window of rank 100, a spill of 150
  // makes bucket 0 the lowest, and 200 and then run_length ranks from 300 in
  // steps of 10 extend its run. deq0 starts, and send_cycle cycles later
  // flow 56 sends two packets gap cycles apart, both ranked 250. A refill
  // inserted as the first is written below the run's tail joins the front
  // part and raises nothing, so the second packet must leave after the first.
  task automatic raise_past_tail_write(int watermark, int run_length, int gap, int send_cycle);
    string name;
    int first;
    int second;
    name = $sformatf("S13 raise, watermark %0d, run of %0d, gap %0d, sent %0d cycles after deq0 starts", watermark,
                     run_length, gap, send_cycle);
    case_start();
    open_case(watermark);
    preset_tag(250);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 from here on until deq0 runs
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 97));
    void'(send_packet(0, fresh_flow(), 147));
    void'(send_packet(0, fresh_flow(), 197));
    for (int k = 0; k < run_length; k++)
      void'(send_packet(0, fresh_flow(), 297 + 10 * k));
    release_deq0();
    wait_cycles(send_cycle);
    first = send_packet(2, 56, 64);
    send_idle(2, gap);
    second = send_packet(2, 56, 64);
    reach_watch(REACH_RAISE, first, second, -1);
    drain();
    logging = 0;
    reach_count();
    check_pair(name, first, second, 1);
    timing_verdict(name);
  endtask

  // S13, decisions at the last insert of the lowest bucket: flow 56 has tag
  // probe_rank and inverse weight 0. With G = 10, deq0 held and a window of
  // rank 100, a spill of 500 makes bucket 0 the lowest with that entry
  // alone, and bucket 2 takes forty ranks from 2,500 in steps of 10. deq0
  // starts, and send_cycle cycles later flow 56 sends two packets gap cycles
  // apart. Ranked 600 they belong to bucket 0, and ranked 2,100 to bucket 2,
  // which becomes the lowest once 500 has been inserted. Either way they
  // must leave in order, and 600 ahead of every rank of bucket 2.
  task automatic last_insert_decision(int probe_rank, int watermark, int gap, int send_cycle);
    string name;
    int last;
    int first;
    int second;
    name = $sformatf("S13 last insert, rank %0d, watermark %0d, gap %0d, sent %0d cycles after deq0 starts", probe_rank,
                     watermark, gap, send_cycle);
    case_start();
    open_case(watermark);
    preset_tag(probe_rank);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES) void'(send_packet(0, 16, 1));
    wait_lanes_empty();
    wait_cycles(20);

    // V is 3 from here on until deq0 runs
    repeat (WINDOW_DEPTH) void'(send_packet(0, fresh_flow(), 97));
    last = send_packet(0, fresh_flow(), 497);
    for (int k = 0; k < 40; k++)
      void'(send_packet(0, fresh_flow(), 2497 + 10 * k));
    release_deq0();
    wait_cycles(send_cycle);
    first = send_packet(2, 56, 64);
    send_idle(2, gap);
    second = send_packet(2, 56, 64);
    reach_watch(REACH_LAST_INSERT, first, second, last);
    drain();
    logging = 0;
    reach_count();
    check_pair(name, first, second, 1);
    timing_verdict(name);
  endtask

  // S13 sweeps. Each sub-case must reach its coincidence and the harder
  // timing counted beside it, or it tested nothing.
  task automatic review_decision_cycles();
    string figure;
    bit failed;
    int last_ranks [2] = '{600, 2100};

    sweep_start();
    for (int watermark = 2; watermark <= 16; watermark *= 8)
      for (int one_flow = 0; one_flow <= 1; one_flow++)
        for (int gap = 0; gap <= 1; gap++)
          for (int start = 0; start < 24; start++)
            spill_cycle_decision(watermark, one_flow, gap, start);
    figure = $sformatf("spill cycle: %0d timings, coincidence at %0d (%0d with a dequeue in the next cycle), %s",
                       sweep_total, reach_hits, reach_extras, sweep_figure());
    failed = sweep_failed != 0 || reach_hits == 0 || reach_extras == 0;
    sweep_start();
    for (int watermark = 4; watermark <= 16; watermark *= 4)
      for (int run_length = 40; run_length <= 43; run_length++)
        for (int gap = 0; gap <= 3; gap++)
          for (int send = 0; send < 32; send++)
            raise_past_tail_write(watermark, run_length, gap, send);
    figure = {figure, $sformatf("; raise against a new run: %0d timings, coincidence at %0d (%0d with the write %s), %s",
                                sweep_total, reach_hits, reach_extras, "in the spill buffer", sweep_figure())};
    failed = failed || sweep_failed != 0 || reach_hits == 0 || reach_extras == 0;
    foreach (last_ranks[i]) begin
      sweep_start();
      for (int watermark = 4; watermark <= 16; watermark *= 4)
        for (int gap = 0; gap <= 2; gap++)
          for (int send = 0; send < 40; send++)
            last_insert_decision(last_ranks[i], watermark, gap, send);
      figure = {figure, $sformatf("; last insert, rank %0d: %0d timings, decided in it at %0d, written in it at %0d, %s",
                                  last_ranks[i], sweep_total, reach_hits, reach_extras, sweep_figure())};
      failed = failed || sweep_failed != 0 || reach_hits == 0 || reach_extras == 0;
    end
    $display("REVIEW %s S13: %s", failed ? "FAIL" : "PASS", figure);
  endtask

  task automatic run_review_open();
    string figure;
    bit failed;
    int front_ranks [3] = '{120, 150, 190};
    int behind_counts [3] = '{8, 30, 63};
    int watermarks [5] = '{2, 3, 4, 16, 24};

    sweep_start();
    foreach (front_ranks[i])
      for (int watermark = 2; watermark <= 16; watermark *= 2)
        for (int send = 0; send < 76; send++)
          front_part_probe(front_ranks[i], watermark, send, 0);
    figure = $sformatf("ranks 120, 150, 190 behind the front part: worst %0d cycles (limit %0d), late at %0d of %0d %s",
                       probe_worst, LATENCY_LIMIT, probe_late, probe_checked, "timings at which it held the smallest rank");
    failed = sweep_failed != 0 || probe_checked == 0;
    sweep_start();
    for (int watermark = 2; watermark <= 16; watermark *= 2)
      for (int send = 0; send < 76; send++)
        front_part_probe(150, watermark, send, 1);
    figure = {figure, $sformatf("; 150 after a spill of 97: worst %0d cycles, late at %0d of %0d",
                                probe_worst, probe_late, probe_checked)};
    failed = failed || sweep_failed != 0 || probe_checked == 0;
    sweep_start();
    for (int watermark = 2; watermark <= 16; watermark *= 2)
      for (int cost = 10; cost < 200; cost += 20)
        for (int send = 0; send < 76; send++)
          run_lag_probe(watermark, cost, send);
    figure = {figure, $sformatf("; a new flow one refill behind the run: worst %0d cycles, late at %0d of %0d",
                                probe_worst, probe_late, probe_checked)};
    failed = failed || sweep_failed != 0 || probe_checked == 0;
    $display("REVIEW %s S8: %s", failed ? "FAIL" : "PASS", figure);

    sweep_start();
    for (int watermark = 2; watermark <= 16; watermark *= 2)
      for (int interferers = 0; interferers < 6; interferers++)
        for (int run = 0; run < 46; run++)
          equal_ranks_at_switch(watermark, interferers, run);
    $display("REVIEW %s S9: %s; the second packet was ranked 700 at %0d timings",
             (sweep_failed != 0 || probe_hits == 0) ? "FAIL" : "PASS", sweep_figure(), probe_hits);

    sweep_start();
    for (int watermark = 2; watermark <= 7; watermark++)
      for (int stop = 4; stop <= 12; stop += 4)
        for (int run = 20; run < 51; run++)
          spill_below_inflight(watermark, run, stop);
    figure = {"spill into bucket 2: ", sweep_figure()};
    failed = sweep_failed != 0;
    sweep_start();
    for (int watermark = 2; watermark <= 7; watermark++)
      for (int low_entries = 1; low_entries <= 2; low_entries++)
        for (int run = 0; run < 61; run++)
          tail_write_between(watermark, low_entries, run);
    figure = {figure, "; tail write into bucket 2: ", sweep_figure()};
    failed = failed || sweep_failed != 0 || probe_hits == 0;
    $display("REVIEW %s S10: %s", failed ? "FAIL" : "PASS", figure);

    sweep_start();
    for (int run = 0; run < 51; run++) begin
      base_move_probe(1100, run);
      base_move_probe(2100, run);
      base_move_probe(5100, run);
    end
    $display("REVIEW %s S11: %s; the probe left raised to a bucket edge at %0d timings and as 1,000 at %0d",
             (sweep_failed != 0) ? "FAIL" : "PASS", sweep_figure(), probe_hits, probe_misses);

    sweep_start();
    for (int watermark = 2; watermark <= 16; watermark *= 2)
      for (int send = 0; send < 76; send++)
        new_lowest_probe(watermark, send);
    $display("REVIEW %s S12: rank 1,150 behind a front part in any order: worst %0d cycles (limit %0d), late at %0d of %0d %s",
             (sweep_failed != 0 || probe_checked == 0) ? "FAIL" : "PASS", probe_worst, LATENCY_LIMIT, probe_late,
             probe_checked, "timings at which it held the smallest rank");

    figure = "";
    failed = 0;
    foreach (behind_counts[i]) begin
      sweep_start();
      for (int send = 0; send < 140; send++)
        new_lowest_port_probe("S12A", behind_counts[i], 0, send);
      figure = {figure, (i == 0) ? "" : "; ", probe_figure($sformatf("%0d behind a1", behind_counts[i]))};
      failed = failed || sweep_failed != 0 || probe_checked == 0;
    end
    $display("REVIEW %s S12A: rank V + 150 once a1 has left the bucket that became the lowest (limit %0d cycles): %s; %s",
             failed ? "FAIL" : "PASS", LATENCY_LIMIT, figure, "timings counted where the probe held the smallest rank");

    figure = "";
    failed = 0;
    foreach (behind_counts[i]) begin
      sweep_start();
      for (int send = 0; send < 140; send++)
        new_lowest_port_probe("S12B", behind_counts[i], 1, send);
      figure = {figure, (i == 0) ? "" : "; ", probe_figure($sformatf("%0d behind a1", behind_counts[i]))};
      failed = failed || sweep_failed != 0 || probe_checked == 0;
    end
    $display("REVIEW %s S12B: as S12A, with bucket 2 the lowest before bucket 1 took that from it (limit %0d cycles): %s; %s",
             failed ? "FAIL" : "PASS", LATENCY_LIMIT, figure, "timings counted where the probe held the smallest rank");

    figure = "";
    failed = 0;
    foreach (watermarks[i]) begin
      sweep_start();
      for (int added = 0; added <= 32; added++)
        for (int send = 0; send < 40; send++)
          full_bucket_probe(watermarks[i], added, send);
      figure = {figure, (i == 0) ? "" : "; ", probe_figure($sformatf("watermark %0d", watermarks[i])),
                $sformatf(" (%0d timings with drops left out)", probe_skipped)};
      failed = failed || sweep_failed != 0 || probe_checked == 0;
    end
    $display("REVIEW %s S12C: rank V behind a whole bucket that became the lowest (limit %0d cycles): %s; %s",
             failed ? "FAIL" : "PASS", LATENCY_LIMIT, figure, "timings counted where the probe held the smallest rank");

    review_decision_cycles();
  endtask

  // In-band configuration, with V held at 0 so that every tag is exact
  task automatic run_config();
    core_reset();
    set_ready(READY_LOW);

    // Inverse weight, tag reset and slice of a flow
    send(0, flow_write_descriptor(7, 1000, 3, 1'b0));
    void'(send_packet(0, 7, 100));
    send(0, flow_write_descriptor(7, 1000, 3, 1'b1));
    void'(send_packet(0, 7, 100));
    send(0, flow_write_descriptor(7, 1000, 3, 1'b0));
    void'(send_packet(0, 7, 100));
    send(0, flow_write_descriptor(7, 300, 1, 1'b0));
    void'(send_packet(0, 7, 100));
    send(1, flow_write_descriptor(11, 0, 3, 1'b0));
    void'(send_packet(1, 11, 9000));
    send(2, flow_write_descriptor(15, 4095, 3, 1'b0));
    void'(send_packet(2, 15, 16383));
    wait_lanes_empty();
    wait_cycles(20);

    // Discards on every lane, between packets
    for (int lane = 0; lane < 4; lane++)
      send(lane, discard_descriptor(62'h2aaa_5555_0f0f_f0f0 + lane));
    for (int lane = 0; lane < 4; lane++)
      void'(send_packet(lane, 8 * (lane + 4) + lane, 700));
    for (int lane = 0; lane < 4; lane++)
      send(lane, discard_descriptor('0));
    wait_lanes_empty();
    wait_cycles(20);

    // A width write to slice 3 while it holds entries is rejected
    write_slice(0, 3, 0, 4);
    void'(send_packet(1, 19, 5000));
    wait_lanes_empty();
    wait_cycles(20);
    set_ready(READY_HIGH);
    drain();

    // Accepted once slice 3 is empty, and every later packet clamps with it
    set_ready(READY_LOW);
    write_slice(0, 3, 0, 4);
    for (int lane = 0; lane < 4; lane++)
      void'(send_packet(lane, 3 + 8 * (lane + 1), 5000));
    void'(send_packet(0, 3, 100));
    wait_lanes_empty();
    wait_cycles(20);

    // Values out of range and registers 2 and 3 change nothing
    write_slice(1, 2, 0, 3);
    write_slice(2, 2, 0, 16);
    write_slice(3, 2, 0, 63);
    write_slice(0, 2, 0, WIDTH_MAX + 1);
    write_slice(0, 2, 2, 5);
    write_slice(0, 2, 3, 5);
    void'(send_packet(0, 2, 16000));
    wait_lanes_empty();
    wait_cycles(20);
    set_ready(READY_HIGH);
    drain();

    // Two writes in one cycle are taken in lane order
    send(0, slice_write_descriptor(2, 0, 5));
    send(1, slice_write_descriptor(2, 0, 6));
    wait_lanes_empty();
    wait_cycles(40);
    ready_mode[2] = READY_LOW;
    void'(send_packet(2, 2 + 8 * 9, 2000));
    void'(send_packet(3, 2 + 8 * 10, 800));
    wait_lanes_empty();
    wait_cycles(20);
    set_ready(READY_HIGH);
    drain();

    // Watermarks at the limits and outside them, then traffic on every slice
    write_slice(0, 0, 1, 2);
    write_slice(1, 1, 1, WINDOW_DEPTH - 4);
    write_slice(2, 2, 1, 1);
    write_slice(3, 3, 1, WINDOW_DEPTH - 3);
    write_slice(0, 3, 1, 63);
    write_slice(0, 2, 0, WIDTH_MAX);
    void'(send_packet(0, 2, 16383));
    automatic_latency = 1;
    random_traffic(1200, 60, 30, 20, 3, 8, 0);
    drain();
    automatic_latency = 0;

    // A watermark of 0 is rejected, so slice 0 keeps refilling from its buckets
    write_slice(1, 0, 1, 0);
    ready_mode[0] = READY_LOW;
    repeat (HELD_ENTRIES + WINDOW_DEPTH + 8) void'(send_packet(2, 4, 30));
    wait_lanes_empty();
    wait_cycles(20);
    drain();
    write_beside_packet();

    // Width writes against a packet of another pipe, and against each other
    width_write_race(1, 0);
    width_write_race(1, 1);
    width_write_pair(2, 0, 3, 5, 8);
    width_write_pair(2, 3, 0, 8, 5);

    // The same pair while a packet still keeps the lanes busy
    width_write_pair(2, 3, 0, 8, 5, 1, 1);
    width_write_pair(2, 3, 0, 8, 5, 2, 0);
    width_write_pair(2, 0, 3, 5, 8, 1, 1);
  endtask

  // A width write and a packet for the same empty slice reach two ports in
  // one cycle. Either the packet is tagged with G = 10 and reaches the slice
  // first, so the write is rejected, or it is tagged after the write with
  // G = 4. A packet tagged with the old width must never land in a slice that
  // has taken the new one. Three entries of rank 1 to 3 fill each held deq
  // port first, so that V is 3 and the packet stays in its slice.
  task automatic write_beside_packet();
    int handles [4];
    int probes [4];
    int first_rank;
    int probe_rank;
    core_reset();
    set_ready(READY_LOW);
    for (int port = 0; port < 4; port++)
      repeat (HELD_ENTRIES) void'(send_packet(port, 8 * (port + 9) + port, 1));
    wait_lanes_empty();
    wait_cycles(40);
    for (int port = 0; port < 4; port++) begin
      send((port + 1) % 4, slice_write_descriptor(port, 0, 4));
      handles[port] = send_packet(port, 8 * (port + 1) + port, 5000);
      wait_lanes_empty();
      wait_cycles(40);
    end
    clear_logs();
    logging = 1;
    set_ready(READY_HIGH);
    wait_cycles(40);

    // The model follows the order that the rank shows
    for (int port = 0; port < 4; port++) begin
      if (!rank_log.exists(handles[port])) begin
        error($sformatf("width write beside a packet on port %0d: handle %0d never left deq%0d", port, handles[port], port));
        continue;
      end
      first_rank = rank_log[handles[port]];
      if (first_rank == 5003)
        model.settle_width(port, DEFAULT_WIDTH);
      else if (first_rank == 242)
        model.settle_width(port, 4);
      else
        error($sformatf("width write beside a packet on port %0d: rank %0d on deq%0d, expected 5003 (packet first, write rejected) or 242 (write first)",
                        port, first_rank, port));
    end

    // A fresh flow on each slice shows the width that the slice kept
    for (int port = 0; port < 4; port++)
      probes[port] = send_packet(port, 8 * (port + 5) + port, 1000);
    drain();
    logging = 0;
    for (int port = 0; port < 4; port++) begin
      if (!rank_log.exists(probes[port]) || !rank_log.exists(handles[port]))
        continue;
      first_rank = rank_log[handles[port]];
      probe_rank = rank_log[probes[port]];
      if (probe_rank != first_rank + ((first_rank == 5003) ? 1000 : 239))
        error($sformatf("width write beside a packet on port %0d: next rank %0d after %0d does not match the width that the first showed",
                        port, probe_rank, first_rank));
    end
  endtask

  // Transfer cycles of the last descriptors queued on two pipes
  task automatic transfer_cycles(int first_pipe, int second_pipe, output longint first_cycle, output longint second_cycle);
    first_cycle = -1;
    second_cycle = -1;
    for (int waited = 0; waited < 40 && (first_cycle < 0 || second_cycle < 0); waited++) begin
      wait_cycles(1);
      if (first_cycle < 0 && lane_queue[first_pipe].size() == 0)
        first_cycle = cycle;
      if (second_cycle < 0 && lane_queue[second_pipe].size() == 0)
        second_cycle = cycle;
    end
  endtask

  // A width write of G = 6 on pipe 3 and a packet Y on pipe 2 for one empty
  // slice, Y in the write's cycle or `delay` cycles later. Three entries of
  // rank 100 wait in the held deq port, so V is 100 and they do not stop the
  // write. Either Y is tagged after the write and clamped at the top to
  // V + 959, or it is tagged with G = 10 as V + 4,027 and reaches the slice
  // first, which then rejects the write. A probe Z sent once the ports reopen
  // is clamped under either width, so its rank shows the width that stayed.
  task automatic width_write_race(int slice, int delay);
    string name;
    int held [3];
    int packet;
    int probe;
    int vtime;
    int cost;
    int new_width;
    int new_limit;
    int old_limit;
    longint write_cycle;
    longint packet_cycle;
    bit tagged_after;
    bit taken_first;
    name = $sformatf("width write beside a packet %0d cycle%s later on slice %0d", delay, (delay == 1) ? "" : "s", slice);
    vtime = 100;
    cost = 4027;
    new_width = 6;
    new_limit = int'(clamp_limit(new_width));
    old_limit = int'(clamp_limit(DEFAULT_WIDTH));
    core_reset();
    set_ready(READY_LOW);

    // V moves to 100 as the held entries leave the slice
    foreach (held[i])
      held[i] = send_packet(0, slice + 4 * (10 + i), vtime);
    wait_lanes_empty();
    wait_cycles(40);

    // Write and packet
    send(3, slice_write_descriptor(slice, 0, new_width));
    send_idle(2, delay);
    packet = send_packet(2, slice + 4 * 20, cost);
    transfer_cycles(3, 2, write_cycle, packet_cycle);
    if (write_cycle < 0 || packet_cycle != write_cycle + delay)
      error($sformatf("%s: the write transferred in cycle %0d and Y in cycle %0d, so the case missed its timing",
                      name, write_cycle, packet_cycle));

    // The model counts the held entries against the write and rejects it.
    // The slice takes it unless Y got there first, so the model gets G = 6
    // here, with both widths open to Y, and is settled again from the ranks.
    model.settle_width(slice, new_width);

    // Probe once the ports have reopened
    wait_cycles(40);
    if (enq_ready !== 4'b1111)
      error($sformatf("%s: enq_ready %b 40 cycles after the write", name, enq_ready));
    probe = send_packet(2, slice + 4 * 21, 16000);
    wait_lanes_empty();
    wait_cycles(20);

    // The first of Y and Z to leave shows the width that stayed
    clear_logs();
    logging = 1;
    set_ready(READY_HIGH);
    for (int waited = 0; waited < 100 && !rank_log.exists(packet) && !rank_log.exists(probe); waited++)
      wait_cycles(1);
    if (rank_log.exists(packet))
      model.settle_width(slice, (rank_log[packet] == vtime + cost) ? DEFAULT_WIDTH : new_width);
    else if (rank_log.exists(probe))
      model.settle_width(slice, (rank_log[probe] == vtime + old_limit) ? DEFAULT_WIDTH : new_width);
    drain();
    logging = 0;

    // Outcome check. The clamp mark does not reach the block's ports, so
    // the ranks alone tell the two outcomes apart.
    foreach (held[i])
      if (!rank_log.exists(held[i]) || rank_log[held[i]] != vtime)
        error($sformatf("%s: held handle %0d left with rank %0d, expected %0d, so V was not %0d", name, held[i],
                        rank_log.exists(held[i]) ? rank_log[held[i]] : -1, vtime, vtime));
    if (!rank_log.exists(packet) || !rank_log.exists(probe)) begin
      error($sformatf("%s: Y (handle %0d) or Z (handle %0d) never left deq%0d", name, packet, probe, slice));
      return;
    end
    tagged_after = rank_log[packet] == vtime + new_limit && rank_log[probe] == vtime + new_limit;
    taken_first = rank_log[packet] == vtime + cost && rank_log[probe] == vtime + old_limit;
    $display("%s: Y rank %0d, Z rank %0d (V %0d)", name, rank_log[packet], rank_log[probe], vtime);
    if (!tagged_after && !taken_first) begin
      string shown;
      if (rank_log[probe] == vtime + new_limit)
        shown = $sformatf("Z shows G = %0d taken by the slice", new_width);
      else if (rank_log[probe] == vtime + old_limit)
        shown = $sformatf("Z shows G = %0d kept by the slice", DEFAULT_WIDTH);
      else
        shown = "Z shows neither width";
      error($sformatf("%s: Y left with rank %0d and Z with %0d, %s. Expected Y and Z at %0d (Y tagged after the write, G = %0d) or Y at %0d and Z at %0d (Y taken first, write rejected)",
                      name, rank_log[packet], rank_log[probe], shown, vtime + new_limit, new_width, vtime + cost,
                      vtime + old_limit));
    end
  endtask

  // Two width writes to one empty slice in consecutive cycles from two pipes.
  // The later transfer must win, whichever pipe it came from. V is 0 after
  // the reset, so a probe above both clamp limits is ranked 15 * 2^G - 1.
  // With a packet_pipe, a packet for slice 0 is transferred there `lead`
  // cycles before the first write. It keeps the lanes busy, so the first write
  // cannot be sent at once and both writes wait at their port heads together.
  task automatic width_write_pair(int slice, int first_pipe, int second_pipe, int first_width, int second_width,
                                  int packet_pipe = -1, int lead = 0);
    string name;
    int packet;
    int probe;
    int shown;
    longint first_cycle;
    longint second_cycle;
    name = $sformatf("width writes %0d on pipe %0d then %0d on pipe %0d to slice %0d", first_width, first_pipe,
                     second_width, second_pipe, slice);
    if (packet_pipe >= 0)
      name = {name, $sformatf(" behind a packet on pipe %0d %0d cycle%s earlier", packet_pipe, lead,
                              (lead == 1) ? "" : "s")};
    core_reset();

    // Packet ahead of the writes
    if (packet_pipe >= 0) begin
      packet = send_packet(packet_pipe, 4 * 21, 100);
      send_idle(first_pipe, lead);
      send_idle(second_pipe, lead);
    end

    // Writes
    send(first_pipe, slice_write_descriptor(slice, 0, first_width));
    send_idle(second_pipe, 1);
    send(second_pipe, slice_write_descriptor(slice, 0, second_width));
    transfer_cycles(first_pipe, second_pipe, first_cycle, second_cycle);
    if (first_cycle < 0 || second_cycle != first_cycle + 1)
      error($sformatf("%s: the writes transferred in cycles %0d and %0d, so the case missed its timing", name,
                      first_cycle, second_cycle));
    if (packet_pipe >= 0 && (!enq_cycle_of.exists(packet) || enq_cycle_of[packet] != first_cycle - lead))
      error($sformatf("%s: the packet transferred in cycle %0d and the first write in cycle %0d, so the case missed its timing",
                      name, enq_cycle_of.exists(packet) ? enq_cycle_of[packet] : -1, first_cycle));
    wait_lanes_empty();
    wait_cycles(40);

    clear_logs();
    logging = 1;
    probe = send_packet(1, slice + 4 * 20, 16000);
    drain();
    logging = 0;
    if (!rank_log.exists(probe)) begin
      error($sformatf("%s: probe handle %0d never left deq%0d", name, probe, slice));
      return;
    end
    shown = -1;
    for (int width = WIDTH_MIN; width <= WIDTH_MAX; width++)
      if (rank_log[probe] == int'(clamp_limit(width)))
        shown = width;
    $display("%s: probe rank %0d, G = %0d", name, rank_log[probe], shown);
    if (shown != second_width)
      error($sformatf("%s: probe left with rank %0d, which shows G = %0d, expected %0d from G = %0d of the later write",
                      name, rank_log[probe], shown, int'(clamp_limit(second_width)), second_width));
  endtask

  // Traffic that keeps running across a reset
  task automatic background_traffic(int cycles);
    random_traffic(cycles, 60, 40, 10, 2, 8, 0);
  endtask

  task automatic run_resets();
    bit [31:0] unused;

    // Random start: both resets from time zero at their minimum length, with
    // every driven input random until well into flow initialization. The
    // design never runs out of reset from its random state.
    fork
      begin
        #(TCK_PERIOD_NS);
        trst_n = 1'b1;
      end
      begin
        #(period_ns * 4);
        rst_n = 1'b1;
        release_cycle = cycle;
        waiting_init = 1;
      end
    join

    // trst_n rises on a falling clk edge, so count cycles from the next rising one
    @(posedge clk);
    wait_cycles(60);
    scramble = 0;
    for (int lane = 0; lane < 4; lane++)
      void'(send_packet(lane, lane, 100 * (lane + 1)));
    tap_step(1'b0, 1'b0, unused[0]);
    check_idcode("first access after both resets");
    wait_init_done();
    set_ready(READY_HIGH);
    automatic_latency = 1;
    background_traffic(300);
    drain();

    // rst_n alone in mid-traffic, with the TAP left in BYPASS
    tap_instruction(4'b1111);
    fork
      background_traffic(600);
      begin
        wait_cycles(250);
        for (int lane = 0; lane < 4; lane++)
          void'(send_packet(lane, 8 * 20 + lane, 50 * lane));
        core_reset(4, 0, 1);
      end
    join
    drain();
    check_bypass("after rst_n alone");

    // trst_n alone in mid-traffic, then IDCODE from the first TCK cycle
    fork
      background_traffic(600);
      begin
        wait_cycles(200);
        #(3.1);
        trst_pulse();
        tap_step(1'b0, 1'b0, unused[0]);
        check_idcode("first access after trst_n alone");
      end
    join
    drain();

    // Both in mid-traffic
    tap_instruction(4'b1111);
    fork
      background_traffic(600);
      begin
        wait_cycles(250);
        fork
          trst_pulse();
          core_reset(4, 0, 0);
        join
        tap_step(1'b0, 1'b0, unused[0]);
        check_idcode("first access after both resets in traffic");
      end
    join
    drain();
  endtask

  // The run bit crosses from TCK to clk. trst_n is pulsed in turn in each
  // clk cycle around the crossing, found first from when the ports close.
  task automatic run_trst_crossing();
    bit [31:0] value;
    real update_time;
    real close_time;
    int crossing_cycles;
    core_reset();
    tap_reset_state();
    tap_instruction(4'b0010);
    fork
      tap_data(1, 32'h1, value);
      begin
        @(update_entered);
        bist_watch = 1;
        update_time = $realtime;
        while (enq_ready !== 4'b0000) @(posedge clk);
        close_time = $realtime;
      end
    join
    crossing_cycles = int'((close_time - update_time) / period_ns);
    $display("run bit: ports closed %0d clk cycles after the TAP entered Update-DR", crossing_cycles);
    tap_instruction(4'b0010);
    tap_data(1, 32'h0, value);
    if (value[0] !== 1'b1)
      error("run bit did not read back as 1");
    offer_after_bist("run bit cleared");

    for (int offset = 0; offset <= crossing_cycles + 3; offset += (offset < crossing_cycles - 8) ? 4 : 1) begin
      string name;
      name = $sformatf("trst_n at offset %0d", offset);
      core_reset();
      tap_reset_state();
      tap_instruction(4'b0010);
      fork
        tap_data(1, 32'h1, value);
        begin
          @(update_entered);
          bist_watch = 1;
          #(period_ns * offset + 0.3);
          trst_pulse();
        end
      join
      tap_step(1'b0, 1'b0, value[0]);
      tap_instruction(4'b0010);
      tap_data(1, 32'h0, value);
      if (value[0] !== 1'b0)
        error($sformatf("%s: run bit still 1 after the TAP reset", name));

      // Where the run bit never reached clk, traffic goes on without a reset
      offer_after_bist(name);
      if (!bist_ports_closed) begin
        wait_lanes_empty(200);
        drain();
      end else
        bist_started.push_back(offset);

      core_reset();
      automatic_latency = 1;
      background_traffic(100);
      drain();
    end
    $display("BIST started for trst_n at offsets %p", bist_started);
  endtask

  // Descriptors offered after the run bit fell. The monitor fails any
  // transfer once BIST has closed the ports, until the next rst_n.
  task automatic offer_after_bist(string name);
    longint transfers_before;
    transfers_before = enq_transfers;
    for (int lane = 0; lane < 4; lane++)
      repeat (2) void'(send_packet(lane, 8 * (lane + 1) + lane, 64));
    wait_cycles(200);
    if (bist_ports_closed && enq_transfers != transfers_before)
      error($sformatf("%s: %0d descriptors taken after BIST, before rst_n", name, enq_transfers - transfers_before));
  endtask

  task automatic run_mbist();
    bit [31:0] value;
    int polls;
    int waited;
    longint bist_start;
    core_reset();
    tap_reset_state();
    check_idcode("IDCODE after reset");
    automatic_latency = 1;
    background_traffic(300);
    drain();

    tap_instruction(4'b0010);
    bist_watch = 1;
    tap_data(1, 32'h1, value);
    waited = 0;
    while (enq_ready !== 4'b0000 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (enq_ready !== 4'b0000)
      error("enq ports stayed open after MBIST_RUN was set");
    bist_closed = 1;
    bist_start = cycle;

    // Every done bit by the run's length, read after its synchronizer
    tap_instruction(4'b0011);
    while (cycle - bist_start < BIST_CYCLES_LIMIT)
      wait_cycles(1);
    repeat (3) @(posedge tck);
    tap_data(10, 32'h0, value);
    if ((value[9:0] & 10'h155) != 10'h155)
      error($sformatf("BIST not done %0d cycles after the ports closed: MBIST_STAT 0x%03h", BIST_CYCLES_LIMIT, value[9:0]));

    polls = 0;
    value = '0;
    while ((value[9:0] & 10'h155) != 10'h155 && polls < 40) begin
      tap_data(10, 32'h0, value);
      polls++;
    end
    repeat (4) @(posedge tck);
    tap_data(10, 32'h0, value);
    $display("MBIST_STAT 0x%03h after %0d polls", value[9:0], polls);
    if ((value[9:0] & 10'h155) != 10'h155)
      error($sformatf("BIST did not finish: MBIST_STAT 0x%03h", value[9:0]));
    if ((value[9:0] & 10'h2aa) != 0)
      error($sformatf("BIST reports a failure: MBIST_STAT 0x%03h", value[9:0]));

    bist_closed = 0;
    tap_instruction(4'b0010);
    tap_data(1, 32'h0, value);
    tap_data(1, 32'h0, value);
    if (value[0] !== 1'b0)
      error("run bit did not clear");
    offer_after_bist("run bit cleared");
    if (!bist_ports_closed)
      error("the monitor never saw the ports closed by BIST");

    core_reset();
    tap_instruction(4'b0001);
    check_idcode("IDCODE after BIST");
    background_traffic(400);
    drain();
  endtask

  // Run control
  task automatic finish_run();
    model.flush();
    $display("%0d dequeues, %0d drops, %0d ranks and %0d orders checked, %0d latency checks (worst %0d), %0d errors",
             model.dequeues, model.drops, model.checked_ranks, model.checked_orders, model.latency_checks,
             model.latency_worst, model.errors);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");

      // The compiled simulator stops at the first $error, so it comes after the verdict
      $error("%0d errors in run %s", model.errors, test_name);
    end
    $finish;
  endtask

  function automatic real watchdog_ns(string name);
    case (name)
      "idle_flow": return 800000.0;
      "busy_bank_idle_flow": return 400000.0;
      "trst_crossing": return 200000.0;
      "flow_write": return 60000.0;
      "workload": return 80000.0;
      "window": return 200000.0;
      "spill_order": return 400000.0;
      "review": return 440000.0;
      "review_open": return 20000000.0;
      default: return 40000.0;
    endcase
  endfunction

  initial begin
    longint seed;
    real period;
    seed = 1;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    model = new();
    random = new(seed);

    // Inputs only the netlist uses stay low
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Idle ports
    tms = 1'b1;
    tdi = 1'b0;
    enq_valid = '0;
    deq_ready = '0;
    foreach (enq_desc[lane])
      enq_desc[lane] = '0;
    set_ready(READY_HIGH);
    period_ns = period;

    fork
      begin
        #(watchdog_ns(test_name) * period_ns / 1.25);
        error($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        finish_run();
      end
    join_none

    // Both resets from the start. A falling edge is made at 0.1 ns, because
    // a reset that is already low at time zero gives the asynchronous clear
    // of the reset synchronizer no event. The resets run releases them itself
    // at their minimum length, with the inputs random meanwhile.
    rst_n = 1'b1;
    trst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    judging = 1;
    if (test_name == "resets")
      scramble = 1;
    else begin
      #(period_ns * 8.3);
      trst_n = 1'b1;
      #(TCK_PERIOD_NS);
      rst_n = 1'b1;
      release_cycle = cycle;
      waiting_init = 1;
      wait_init_done();
      tap_reset_state();
    end

    case (test_name)
      "workload": run_workload();
      "random": run_random(0);
      "random_drops": run_random(1);
      "review": begin
        run_review();
        run_spill_order();
      end
      "flow_write": run_flow_write();
      "overload": run_overload();
      "idle_flow": begin
        run_idle_flow();
        run_busy_bank_idle_flow();
      end
      "busy_bank_idle_flow": run_busy_bank_idle_flow();
      "window": run_window();
      "config": run_config();
      "resets": run_resets();
      "trst_crossing": run_trst_crossing();
      "mbist": run_mbist();
      "latency_after_refill": review_boundary_after_refill();
      "spill_order": run_spill_order();
      "review_open": run_review_open();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

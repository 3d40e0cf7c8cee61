// Tagged entries from the four enqueue lanes to the four slices. Each lane has
// four entry slots, which take a packet's flow, length and handle when it wins
// its bank and its rank, clamp mark and slice from the tag stage, and a rank
// bypasses them when no older entry waits. Each slice has a round-robin
// arbiter over the lane heads that drives its enq port from a register, only
// while the captured enq_ready of the slice is high. A lane is admitted a
// packet only if its slots can hold all it has in flight.
module slice_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       head_packet,
  input  logic [3:0][9:0]  head_flow,
  input  logic [3:0][29:0] head_payload,
  input  logic [3:0][2:0]  packets_in_flight,
  output logic [3:0]       admit,
  input  logic [3:0]       tag_valid,
  input  logic [3:0][19:0] tag_rank,
  input  logic [3:0]       tag_clamp,
  input  logic [3:0][1:0]  tag_slice,
  output logic             empty,
  input  logic [3:0]       slice_enq_ready,
  output logic [3:0]       slice_enq_valid,
  output logic [3:0][59:0] slice_enq_entry,
  output logic [3:0]       slice_enq_clamp
);

  localparam int DEPTH = 4;

  logic [3:0][DEPTH-1:0][39:0] store;
  logic [3:0][DEPTH-1:0][22:0] queue;
  logic [3:0][1:0]             read_pointer;
  logic [3:0][1:0]             store_pointer;
  logic [3:0][2:0]             count;
  logic [3:0][1:0]             store_slot;
  logic [3:0][1:0]             queue_slot;
  logic [3:0]                  store_load;
  logic [3:0][62:0]            head;
  logic [3:0]                  head_valid;
  logic [3:0]                  pop;
  logic [3:0]                  push;
  logic [3:0][3:0]             total;
  logic [3:0]                  ready;
  logic [3:0]                  input_busy;
  logic [3:0][3:0]             slice_request;
  logic [3:0][3:0]             slice_grant;
  logic [3:0][1:0]             pointer;
  logic [3:0][1:0]             winner;
  logic [3:0]                  granted;
  logic [3:0][62:0]            selected;
  logic [3:0][DEPTH-1:0]       store_clock;
  logic [3:0][DEPTH-1:0]       queue_clock;
  logic [3:0]                  driver_clock;

  // Lane slots
  // Entries leave a lane in the order in which they won their bank, so the
  // store and the queue use the same slot numbers, and each writes the slot
  // after its own last entry.
  // The store reads through its own copy of the read pointer. The 40-bit
  // multiplexer on the shared pointer delayed the slice requests and, through
  // admission, the bank read address.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign head_valid[l] = count[l] != 3'd0 || tag_valid[l];
    assign head[l][62:40] = count[l] != 3'd0 ? queue[l][read_pointer[l]] : {tag_slice[l], tag_clamp[l], tag_rank[l]};
    assign head[l][39:0] = store[l][store_pointer[l]];
    assign push[l] = tag_valid[l] && !(pop[l] && count[l] == 3'd0);

    // Admission
    // A packet at the port head is admitted when the slots could take it and
    // everything ahead of it in the lane, counting a head that leaves now.
    assign total[l] = 4'(count[l]) + 4'(packets_in_flight[l]);
    assign admit[l] = !head_packet[l] || total[l] < 4'(DEPTH) || (total[l] == 4'(DEPTH) && pop[l]);

    // The free store slot loads the port head in every cycle in which it
    // could be granted, so the late bank grant only moves the slot on,
    // through the count of packets in flight.
    assign store_slot[l] = read_pointer[l] + total[l][1:0];
    assign queue_slot[l] = read_pointer[l] + count[l][1:0];
    assign store_load[l] = head_packet[l] && (total[l] < 4'(DEPTH) || pop[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[l] <= '0;
        store_pointer[l] <= '0;
        count[l] <= '0;
      end else begin
        if (pop[l]) begin
          read_pointer[l] <= read_pointer[l] + 2'd1;
          store_pointer[l] <= store_pointer[l] + 2'd1;
        end
        count[l] <= count[l] + 3'(push[l]) - 3'(pop[l] && count[l] != 3'd0);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_load[l] && store_slot[l] == 2'(i)),
        .test_enable (test_enable),
        .gated_clk   (store_clock[l][i])
      );

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[l] && queue_slot[l] == 2'(i)),
        .test_enable (test_enable),
        .gated_clk   (queue_clock[l][i])
      );

      logic [39:0] packet;
      logic [22:0] queued;

      always_ff @(posedge store_clock[l][i]) begin
        packet <= {head_flow[l], head_payload[l]};
      end

      always_ff @(posedge queue_clock[l][i]) begin
        queued <= {tag_slice[l], tag_clamp[l], tag_rank[l]};
      end

      assign store[l][i] = packet;
      assign queue[l][i] = queued;
    end
  end

  // Slice arbitration
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slice_request[s][l] = ready[s] && head_valid[l] && head[l][62:61] == 2'(s);
      end
      slice_grant[s] = '0;
      granted[s] = 1'b0;
      winner[s] = pointer[s];
      for (int offset = 0; offset < 4; offset++) begin
        if (!granted[s] && slice_request[s][2'(pointer[s] + 2'(offset))]) begin
          granted[s] = 1'b1;
          winner[s] = 2'(pointer[s] + 2'(offset));
        end
      end
      if (granted[s]) begin
        slice_grant[s][winner[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pop[l] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        pop[l] = pop[l] || slice_grant[s][l];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      selected[s] = '0;
      for (int l = 0; l < 4; l++) begin
        selected[s] = selected[s] | (head[l] & {63{slice_grant[s][l]}});
      end
    end
  end

  // Slice driver registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      ready <= '0;
      slice_enq_valid <= '0;
      input_busy <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (granted[s]) begin
          pointer[s] <= winner[s] + 2'd1;
        end
      end
      ready <= slice_enq_ready;
      slice_enq_valid <= granted;
      input_busy <= slice_enq_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_driver
    clock_gate u_driver_gate (
      .clk         (clk),
      .enable      (granted[s]),
      .test_enable (test_enable),
      .gated_clk   (driver_clock[s])
    );

    logic        clamp;
    logic [59:0] entry;

    always_ff @(posedge driver_clock[s]) begin
      clamp <= selected[s][60];
      entry <= selected[s][59:0];
    end

    assign slice_enq_clamp[s] = clamp;
    assign slice_enq_entry[s] = entry;
  end

  // Drained, counting the cycle in which the slice's input register holds
  // the last entry sent.
  always_comb begin
    empty = slice_enq_valid == 4'd0 && input_busy == 4'd0;
    for (int l = 0; l < 4; l++) begin
      empty = empty && count[l] == 3'd0;
    end
  end

`ifndef SYNTHESIS
  // Checks
  // They start a cycle after a reset has been seen, because the state before
  // the first reset is random or unknown.
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  for (genvar l = 0; l < 4; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!checking) push[l] |-> count[l] != 3'(DEPTH) || pop[l]);
    assert property (@(posedge clk) disable iff (!checking) total[l] <= 4'(DEPTH));
    assert property (@(posedge clk) disable iff (!checking) store_pointer[l] == read_pointer[l]);
  end
`endif

endmodule

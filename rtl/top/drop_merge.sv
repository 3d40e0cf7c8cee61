// Drop notices from the four slices into the rewind lane, and out of the block.
// Each slice has a three-entry queue whose storage captures the slice's drop
// port, and a ready that counts the round trip through the slice's registers.
// A round-robin pick loads the notice register that the rewind lane requests
// from, and the rewind lane's results leave on the block's drop port.
module drop_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       slice_drop_valid,
  output logic [3:0]       slice_drop_ready,
  input  logic [3:0][9:0]  slice_drop_flow,
  input  logic [3:0][13:0] slice_drop_length,
  input  logic [3:0][15:0] slice_drop_handle,
  input  logic [3:0]       slice_drop_clamp,
  output logic             notice_valid,
  output logic [9:0]       notice_flow,
  output logic [29:0]      notice_payload,
  output logic             notice_clamp,
  input  logic             notice_taken,
  input  logic             rewound_valid,
  input  logic [39:0]      rewound_notice,
  output logic             drop_valid,
  output logic [9:0]       drop_flow,
  output logic [13:0]      drop_length,
  output logic [15:0]      drop_handle
);

  localparam int DEPTH = 3;

  logic [3:0][DEPTH-1:0][40:0] queue;
  logic [3:0][1:0]       read_pointer;
  logic [3:0][1:0]       write_pointer;
  logic [3:0][1:0]       count;
  logic [3:0]            ready_seen;
  logic [3:0]            arrive;
  logic [3:0]            nonempty;
  logic [3:0]            pop;
  logic [3:0][2:0]       bound;
  logic [1:0]            pointer;
  logic [1:0]            pick;
  logic                  pick_valid;
  logic                  notice_load;
  logic [40:0]           picked;
  logic                  notice_clock;
  logic                  drop_clock;
  logic [3:0][DEPTH-1:0] queue_clock;

  // Slice queues
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign arrive[s] = slice_drop_valid[s] && ready_seen[s];
    assign nonempty[s] = count[s] != 2'd0;
    assign pop[s] = notice_load && pick == 2'(s);

    // The bound counts what is queued at the end of this cycle, one arrival
    // under the ready now at the slice's input register, and one under the new
    // ready.
    assign bound[s] = 3'(count[s]) + 3'(ready_seen[s]) - 3'(pop[s]) + 3'(slice_drop_ready[s]) + 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[s] <= '0;
        write_pointer[s] <= '0;
        count[s] <= '0;
        slice_drop_ready[s] <= 1'b0;
        ready_seen[s] <= 1'b0;
      end else begin
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] == 2'(DEPTH - 1) ? 2'd0 : read_pointer[s] + 2'd1;
        end
        if (arrive[s]) begin
          write_pointer[s] <= write_pointer[s] == 2'(DEPTH - 1) ? 2'd0 : write_pointer[s] + 2'd1;
        end
        count[s] <= count[s] + 2'(arrive[s]) - 2'(pop[s]);
        slice_drop_ready[s] <= bound[s] <= 3'(DEPTH);
        ready_seen[s] <= slice_drop_ready[s];
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrive[s] && write_pointer[s] == 2'(i)),
        .test_enable (test_enable),
        .gated_clk   (queue_clock[s][i])
      );

      logic [40:0] stored;

      always_ff @(posedge queue_clock[s][i]) begin
        stored <= {slice_drop_clamp[s], slice_drop_flow[s], slice_drop_length[s], slice_drop_handle[s]};
      end

      assign queue[s][i] = stored;
    end

    assert property (@(posedge clk) disable iff (!rst_n) arrive[s] |-> count[s] != 2'(DEPTH) || pop[s]);
  end

  // Round-robin pick
  always_comb begin
    pick = pointer;
    pick_valid = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (!pick_valid && nonempty[2'(pointer + 2'(offset))]) begin
        pick = 2'(pointer + 2'(offset));
        pick_valid = 1'b1;
      end
    end
  end

  assign notice_load = pick_valid && (!notice_valid || notice_taken);
  assign picked = queue[pick][read_pointer[pick]];

  // Notice register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (!notice_valid || notice_taken) begin
        notice_valid <= pick_valid;
      end
      if (notice_load) begin
        pointer <= pick + 2'd1;
      end
    end
  end

  clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (notice_load),
    .test_enable (test_enable),
    .gated_clk   (notice_clock)
  );

  always_ff @(posedge notice_clock) begin
    notice_clamp <= picked[40];
    notice_flow <= picked[39:30];
    notice_payload <= picked[29:0];
  end

  // Block drop port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= rewound_valid;
    end
  end

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (rewound_valid),
    .test_enable (test_enable),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    drop_flow <= rewound_notice[39:30];
    drop_length <= rewound_notice[29:16];
    drop_handle <= rewound_notice[15:0];
  end

  // Assertions
  assert property (@(posedge clk) disable iff (!rst_n) notice_taken |-> notice_valid);

endmodule

// Drop notices from the four slices into the rewind lane, and out of the block.
// Each slice has a three-entry queue that captures the slice's drop port, and
// a ready that counts the round trip through the slice's registers. The
// request register of the rewind lane takes the next notice in round-robin
// order, or a free scrub of the next flow word when no notice waits. Once
// every 8,192 cycles a forced scrub of the next word of a second pointer
// falls due. For its first eight cycles it takes the place of the free scrub,
// behind the notices and giving way to the enqueue lanes at its bank, and
// after that it goes ahead of both. The rewind lane's results leave on the
// block's drop port.
module drop_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             scrub_enable,
  input  logic [3:0]       slice_drop_valid,
  output logic [3:0]       slice_drop_ready,
  input  logic [3:0][9:0]  slice_drop_flow,
  input  logic [3:0][13:0] slice_drop_length,
  input  logic [3:0][15:0] slice_drop_handle,
  input  logic [3:0]       slice_drop_clamp,
  output logic             request_valid,
  output logic             request_scrub,
  output logic             request_yield,
  output logic [9:0]       request_flow,
  output logic [29:0]      request_payload,
  output logic             request_clamp,
  input  logic             request_taken,
  input  logic             rewound_valid,
  input  logic [39:0]      rewound_notice,
  output logic             drop_valid,
  output logic [9:0]       drop_flow,
  output logic [13:0]      drop_length,
  output logic [15:0]      drop_handle
);

  localparam int DEPTH = 3;
  localparam int FORCE_PERIOD_LOG2 = 13;

  logic [3:0][DEPTH-1:0][40:0] queue;
  logic [3:0][40:0]      head;
  logic [3:0][1:0]       read_pointer;
  logic [3:0][1:0]       write_pointer;
  logic [3:0][1:0]       count;
  logic [3:0]            ready_seen;
  logic [3:0]            arrive;
  logic [3:0]            full;
  logic [3:0]            nonempty;
  logic [3:0]            pop;
  logic [3:0][2:0]       bound;
  logic [1:0]            pointer;
  logic [1:0]            pick;
  logic                  pick_valid;
  logic                  hold;
  logic                  notice_load;
  logic                  force_select;
  logic                  force_taken;
  logic                  urgent;
  logic                  request_forced;
  logic                  request_load;
  logic [9:0]            scrub_flow;
  logic [9:0]            scrub_next;
  logic [FORCE_PERIOD_LOG2-1:0] force_count;
  logic                  force_pending;
  logic [9:0]            force_flow;
  logic                  request_clock;
  logic                  drop_clock;
  logic [3:0][DEPTH-1:0] queue_clock;

  // Slice queues
  // An entry register loads the drop port in every cycle in which it is the
  // free slot under a ready, so its clock enable comes from registers only and
  // the wire from a far slice ends in a plain flop.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign arrive[s] = slice_drop_valid[s] && ready_seen[s];
    assign full[s] = count[s] == 2'(DEPTH);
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
        .enable      (ready_seen[s] && !full[s] && write_pointer[s] == 2'(i)),
        .test_enable (test_enable),
        .gated_clk   (queue_clock[s][i])
      );

      logic [40:0] stored;

      always_ff @(posedge queue_clock[s][i]) begin
        stored <= {slice_drop_clamp[s], slice_drop_flow[s], slice_drop_length[s], slice_drop_handle[s]};
      end

      assign queue[s][i] = stored;
    end

    // Pointer value 3 never occurs after reset. It reads entry 0, so that
    // every read stays inside the queue.
    always_comb begin
      case (read_pointer[s])
        2'd1: head[s] = queue[s][1];
        2'd2: head[s] = queue[s][2];
        default: head[s] = queue[s][0];
      endcase
    end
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

  // Forced scrubs
  // The period counter runs from the end of flow initialization. A forced
  // scrub falls due at the counter's wrap and stays pending until its read is
  // granted, which takes at most 17 cycles, so the counter's upper bits tell
  // when it has waited eight cycles and become urgent.
  assign force_taken = request_forced && request_taken;
  assign urgent = force_count[FORCE_PERIOD_LOG2-1:3] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_count <= '0;
      force_pending <= 1'b0;
      force_flow <= '0;
    end else begin
      if (scrub_enable) begin
        force_count <= force_count + 1'b1;
      end
      if (scrub_enable && force_count == '1) begin
        force_pending <= 1'b1;
      end else if (force_taken) begin
        force_pending <= 1'b0;
      end
      if (force_taken) begin
        force_flow <= force_flow + 10'd1;
      end
    end
  end

  // Request register
  // A notice that has not won its bank is held. A free scrub stays for one
  // cycle, granted or not, and is then replaced by a notice if one waits, and
  // otherwise by the next scrub. A forced scrub that waits for its bank stays
  // until a notice replaces it, and once urgent it is held like a notice. An
  // urgent forced scrub is loaded ahead of the notices, and one that is not
  // yet urgent only where no notice waits.
  assign hold = request_valid && !request_taken &&
                (!request_scrub || (request_forced && (urgent || !pick_valid)));
  assign force_select = force_pending && !request_forced && (urgent || !pick_valid);
  assign notice_load = pick_valid && !hold && !force_select;
  assign request_load = !hold && (force_select || pick_valid || scrub_enable);
  assign scrub_next = request_valid && request_scrub && !request_forced ? scrub_flow + 10'd1 : scrub_flow;

  // Every scrub but an urgent one gives way to the enqueue lanes at its bank.
  assign request_yield = request_scrub && !(request_forced && urgent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_scrub <= 1'b0;
      request_forced <= 1'b0;
      scrub_flow <= '0;
      pointer <= '0;
    end else begin
      if (!hold) begin
        request_valid <= force_select || pick_valid || scrub_enable;
        request_scrub <= force_select || !pick_valid;
        request_forced <= force_select;
      end
      scrub_flow <= scrub_next;
      if (notice_load) begin
        pointer <= pick + 2'd1;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_clamp <= pick_valid && head[pick][40];
    if (force_select) begin
      request_flow <= force_flow;
    end else if (pick_valid) begin
      request_flow <= head[pick][39:30];
    end else begin
      request_flow <= scrub_next;
    end
    request_payload <= head[pick][29:0];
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

  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!checking) arrive[s] |-> !full[s] || pop[s]);
    assert property (@(posedge clk) disable iff (!checking) read_pointer[s] != 2'd3 && write_pointer[s] != 2'd3);
  end

  assert property (@(posedge clk) disable iff (!checking) request_taken |-> request_valid);
  assert property (@(posedge clk) disable iff (!checking) scrub_enable && force_count == '1 |-> !force_pending);
  assert property (@(posedge clk) disable iff (!checking) request_forced |-> request_valid && force_pending);
  assert property (@(posedge clk) disable iff (!checking) force_pending |-> force_count <= 13'd17);
`endif

endmodule

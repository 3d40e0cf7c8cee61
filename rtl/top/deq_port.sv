// Egress port of one slice. The output register next to the pins captures the
// slice's head entry, and two skid entries behind it hold what the slice can
// still send after the ready to it falls. That ready reaches the slice through
// its own input register, so a copy of it here tells which heads were taken.
module deq_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        slice_deq_ready,
  input  logic        slice_deq_valid,
  input  logic [59:0] slice_deq_entry,
  output logic        deq_valid,
  output logic [59:0] deq_entry,
  input  logic        deq_ready
);

  logic             ready_seen;
  logic             arrive;
  logic             depart;
  logic             output_load;
  logic             skid_valid;
  logic             skid_full;
  logic [1:0][59:0] skid;
  logic             skid_read;
  logic             skid_write;
  logic             skid_pop;
  logic             skid_push;
  logic [1:0]       skid_count;
  logic [2:0]       bound;
  logic             output_clock;
  logic [1:0]       skid_clock;

  // Slice handshake
  // An entry is taken in a cycle where the slice's head is valid and the
  // slice's registered copy of the ready is high.
  assign arrive = slice_deq_valid && ready_seen;
  assign depart = deq_valid && deq_ready;

  // Output register and skid
  assign output_load = !deq_valid || deq_ready;
  assign skid_valid = skid_count != 2'd0;
  assign skid_full = skid_count == 2'd2;
  assign skid_pop = output_load && skid_valid;
  assign skid_push = arrive && (!output_load || skid_valid);

  // Ready to the slice
  // The bound counts what is held at the end of this cycle, one arrival under
  // the ready now at the slice's input register, and one under the new ready.
  assign bound = 3'(deq_valid) + 3'(skid_count) + 3'(ready_seen) - 3'(depart) + 3'(slice_deq_ready) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      slice_deq_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      if (output_load) begin
        deq_valid <= skid_valid || arrive;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      slice_deq_ready <= bound <= 3'd3;
      ready_seen <= slice_deq_ready;
    end
  end

  // Entry registers
  // Their clock enables come from registers and deq_ready only. The output
  // register loads the slice's head whenever it could arrive, and the free
  // skid entry under the write pointer loads it in every such cycle, so the
  // slice's entry reaches a flop through one multiplexer at most.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || ready_seen)),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    deq_entry <= skid_valid ? skid[skid_read] : slice_deq_entry;
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (ready_seen && !skid_full && skid_write == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (skid_clock[i])
    );

    logic [59:0] stored;

    always_ff @(posedge skid_clock[i]) begin
      stored <= slice_deq_entry;
    end

    assign skid[i] = stored;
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

  assert property (@(posedge clk) disable iff (!checking) skid_push |-> !skid_full);
  assert property (@(posedge clk) disable iff (!checking) skid_count != 2'd3);
`endif

endmodule

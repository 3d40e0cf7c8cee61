// Drop notice FIFO: an output register with seven entries queued behind it
module drop_out
  import slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    halt,
  input  logic                    test_enable,
  input  logic                    push,
  input  logic [NOTICE_WIDTH-1:0] notice,
  input  logic                    drop_ready_q,
  output logic                    drop_valid,
  output logic [9:0]              drop_flow,
  output logic [13:0]             drop_length,
  output logic [15:0]             drop_handle,
  output logic                    drop_clamp,
  output logic [3:0]              count
);

  localparam int QUEUED = DROP_DEPTH - 1;

  logic [NOTICE_WIDTH-1:0] queued [DROP_DEPTH];
  logic [NOTICE_WIDTH-1:0] out_notice;
  logic [2:0]              read_pointer;
  logic [2:0]              write_pointer;
  logic [2:0]              queued_count;

  logic pop;
  logic out_free;
  logic load_queued;
  logic load_direct;
  logic enqueue;

  assign pop         = drop_valid && drop_ready_q;
  assign out_free    = !drop_valid || pop;
  assign load_queued = out_free && queued_count != 3'd0;
  assign load_direct = out_free && queued_count == 3'd0 && push;
  assign enqueue     = push && !load_direct;

  function automatic logic [2:0] advance(logic [2:0] pointer);
    return pointer == 3'(QUEUED - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n || halt) begin
      drop_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      queued_count  <= '0;
    end else begin
      if (load_queued || load_direct)
        drop_valid <= 1'b1;
      else if (pop)
        drop_valid <= 1'b0;

      if (load_queued)
        read_pointer <= advance(read_pointer);
      if (enqueue)
        write_pointer <= advance(write_pointer);
      queued_count <= queued_count + 3'(enqueue) - 3'(load_queued);
    end
  end

  // Queued notices
  for (genvar i = 0; i < QUEUED; i++) begin : gen_queued
    logic queued_clk;

    clock_gate u_queued_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (queued_clk)
    );

    logic [NOTICE_WIDTH-1:0] notice_q;

    always_ff @(posedge queued_clk) begin
      notice_q <= notice;
    end

    assign queued[i] = notice_q;
  end

  // The eighth slot is never written, because the pointers wrap at seven
  assign queued[QUEUED] = '0;

  // Output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_queued || load_direct),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_notice <= load_queued ? queued[read_pointer] : notice;
  end

  assign {drop_clamp, drop_flow, drop_length, drop_handle} = out_notice;
  assign count = 4'(drop_valid) + 4'(queued_count);

`ifndef SYNTHESIS
  // Checks wait for a reset to have acted, since a random start state means nothing
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && !halt)
      assert (!(enqueue && queued_count == 3'(QUEUED) && !load_queued))
        else $error("drop FIFO overflow");
  end
`endif

endmodule

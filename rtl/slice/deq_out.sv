// Dequeue handshake on the window head and the slice's virtual time
module deq_out
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        head_valid,
  input  rank_t       head_rank,
  input  logic        deq_ready_q,
  output logic        take,
  output logic [31:0] vtime
);

  rank_t advance;
  logic  wraps;

  assign take    = head_valid && deq_ready_q;
  assign advance = head_rank - vtime[19:0];
  assign wraps   = head_rank < vtime[19:0];

  // V moves to a dequeued rank that lies ahead of it, never back. The low bits take the rank
  // itself and the high bits count a wrap, to keep a 32-bit adder off the path.
  always_ff @(posedge clk) begin
    if (!reset_n)
      vtime <= '0;
    else if (take && !advance[RANK_WIDTH-1])
      vtime <= {vtime[31:20] + 12'(wraps), head_rank};
  end

endmodule

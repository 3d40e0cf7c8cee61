// Input registers of the slice, one flop stage next to every port
module slice_in
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq_valid,
  input  logic [59:0] enq_entry,
  input  logic        enq_clamp,
  input  logic        deq_ready,
  input  logic        drop_ready,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_reg,
  input  logic [5:0]  cfg_value,
  input  logic        bist_run,

  output logic        reset_n,
  output logic        enq_valid_q,
  output entry_t      enq_entry_q,
  output logic        deq_ready_q,
  output logic        drop_ready_q,
  output logic        cfg_valid_q,
  output logic [1:0]  cfg_reg_q,
  output logic [5:0]  cfg_value_q,
  output logic        bist_run_q
);

  // The reset itself is only retimed here
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_q  <= 1'b0;
      deq_ready_q  <= 1'b0;
      drop_ready_q <= 1'b0;
      cfg_valid_q  <= 1'b0;
      bist_run_q   <= 1'b0;
    end else begin
      enq_valid_q  <= enq_valid;
      deq_ready_q  <= deq_ready;
      drop_ready_q <= drop_ready;
      cfg_valid_q  <= cfg_valid;
      bist_run_q   <= bist_run;
    end
  end

  always_ff @(posedge clk) begin
    enq_entry_q <= {enq_clamp, enq_entry};
    cfg_reg_q   <= cfg_reg;
    cfg_value_q <= cfg_value;
  end

endmodule

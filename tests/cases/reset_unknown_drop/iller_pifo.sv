// Stand-in for the block whose drop_valid register misses its reset
module iller_pifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq0_valid,
  output logic        enq0_ready,
  input  logic [63:0] enq0_desc,
  input  logic        enq1_valid,
  output logic        enq1_ready,
  input  logic [63:0] enq1_desc,
  input  logic        enq2_valid,
  output logic        enq2_ready,
  input  logic [63:0] enq2_desc,
  input  logic        enq3_valid,
  output logic        enq3_ready,
  input  logic [63:0] enq3_desc,
  output logic        deq0_valid,
  input  logic        deq0_ready,
  output logic [59:0] deq0_entry,
  output logic        deq1_valid,
  input  logic        deq1_ready,
  output logic [59:0] deq1_entry,
  output logic        deq2_valid,
  input  logic        deq2_ready,
  output logic [59:0] deq2_entry,
  output logic        deq3_valid,
  input  logic        deq3_ready,
  output logic [59:0] deq3_entry,
  output logic        drop_valid,
  output logic [9:0]  drop_flow,
  output logic [13:0] drop_length,
  output logic [15:0] drop_handle,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  logic [3:0] ready;
  logic [3:0] taken;

  // Every enqueue comes straight back out on the dequeue port of its pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      taken <= '0;
    end else begin
      ready <= '1;
      taken <= ready & {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
    end
  end

  always_ff @(posedge clk) begin
    drop_valid <= drop_valid;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdi;
  end

  assign {enq3_ready, enq2_ready, enq1_ready, enq0_ready} = ready;
  assign {deq3_valid, deq2_valid, deq1_valid, deq0_valid} = taken;
  assign deq0_entry = enq0_desc[59:0];
  assign deq1_entry = enq1_desc[59:0];
  assign deq2_entry = enq2_desc[59:0];
  assign deq3_entry = enq3_desc[59:0];
  assign drop_flow = '0;
  assign drop_length = '0;
  assign drop_handle = '0;
  assign scan_out = '0;

endmodule

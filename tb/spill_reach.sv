// Spill buffer reach counters for the order check, bound into every bucket controller
//
// The sign-off bench must not look inside the design, and the gate-level runs
// have no bucket controller to look into, so only the order check compiles
// this file. It adds its counts to the bench's reach variables.
module spill_reach #(
  parameter int DEPTH = slice_pkg::BUFFER_DEPTH
) (
  input logic             clk,
  input logic [DEPTH-1:0] pool_valid,
  input logic             restore_valid
);

  initial iller_pifo_tb.reach_counted = 1'b1;

  always @(posedge clk) begin
    if ($countones(pool_valid) >= 4)
      iller_pifo_tb.reach_deep_cycles++;
    if ($countones(pool_valid) >= 6)
      iller_pifo_tb.reach_six_cycles++;
    if ($countones(pool_valid) > iller_pifo_tb.reach_deepest)
      iller_pifo_tb.reach_deepest = $countones(pool_valid);
    if (restore_valid)
      iller_pifo_tb.reach_restores++;
  end

endmodule

bind bucket_ctrl spill_reach u_spill_reach (
  .clk           (clk),
  .pool_valid    (pool_valid),
  .restore_valid (restore_valid)
);

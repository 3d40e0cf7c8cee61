// Enable of the RTL's assertions, high from the cycle after a reset has been seen
module check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  logic reset_seen;

  // The state before the first reset is random or unknown, so nothing is judged until one has acted
  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    checking <= reset_seen && rst_n;
  end

endmodule

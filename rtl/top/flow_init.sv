// Walks the 128 words of every flow bank once after reset and after BIST
module flow_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       busy,
  output logic       write_enable,
  output logic [6:0] write_address
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      write_address <= '0;
    end else if (busy) begin
      busy <= write_address != 7'd127;
      write_address <= write_address + 7'd1;
    end
  end

  assign write_enable = busy;

endmodule

// One bucket SRAM with the multiplexer that hands its port to the BIST engine
module bucket_ram (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (bist_active ? bist_ce : ce),
    .we_in   (bist_active ? bist_we : we),
    .addr_in (bist_active ? bist_addr : addr),
    .wd_in   (bist_active ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule

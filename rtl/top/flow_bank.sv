// One 128 x 64 flow state bank, shared between the spine and the BIST sequencer
module flow_bank (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_tag_only,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  output logic [63:0] read_data
);

  logic        bank_write_enable;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;
  logic        bank_read_enable;
  logic [6:0]  bank_read_address;

  // BIST multiplexer
  assign bank_write_enable  = bist_active ? bist_write_enable : write_enable;
  assign bank_write_address = bist_active ? bist_write_address : write_address;
  assign bank_write_data    = bist_active ? bist_write_data : write_data;
  assign bank_read_enable   = bist_active ? bist_read_enable : read_enable;
  assign bank_read_address  = bist_active ? bist_read_address : read_address;

  // Write mask
  // Only the inverse weight and slice are ever masked. The last tag's high
  // bits above them are written with its low bits, and the top eight bits
  // are zero in every functional write, so all stay unmasked, which keeps the
  // mask's fan-out at 14 pins.
  assign bank_write_mask = {{18{1'b1}}, {14{bist_active || !write_tag_only}}, {32{1'b1}}};

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .wen_in    (bank_write_enable),
    .waddr_in  (bank_write_address),
    .wdata_in  (bank_write_data),
    .wmask_in  (bank_write_mask),
    .rclk      (clk),
    .ren_in    (bank_read_enable),
    .raddr_in  (bank_read_address),
    .rdata_out (read_data)
  );

endmodule

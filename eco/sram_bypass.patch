--- a/rtl/slice/bucket_ram.sv
+++ b/rtl/slice/bucket_ram.sv
@@ -1,6 +1,7 @@
 // One bucket SRAM with the multiplexer that hands its port to the BIST engine
 module bucket_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        bist_active,
   input  logic        ce,
   input  logic        we,
@@ -13,13 +14,34 @@
   output logic [63:0] rdata
 );
 
+  logic        ram_ce;
+  logic        ram_we;
+  logic [7:0]  ram_addr;
+  logic [63:0] ram_wdata;
+  logic [63:0] ram_rdata;
+  logic [63:0] bypass_data;
+
+  // BIST multiplexer
+  assign ram_ce    = bist_active ? bist_ce : ce;
+  assign ram_we    = bist_active ? bist_we : we;
+  assign ram_addr  = bist_active ? bist_addr : addr;
+  assign ram_wdata = bist_active ? bist_wdata : wdata;
+
   fakeram_256x64 u_ram (
     .clk     (clk),
-    .ce_in   (bist_active ? bist_ce : ce),
-    .we_in   (bist_active ? bist_we : we),
-    .addr_in (bist_active ? bist_addr : addr),
-    .wd_in   (bist_active ? bist_wdata : wdata),
-    .rd_out  (rdata)
+    .ce_in   (ram_ce),
+    .we_in   (ram_we),
+    .addr_in (ram_addr),
+    .wd_in   (ram_wdata),
+    .rd_out  (ram_rdata)
   );
 
+  // Test bypass
+  // In test mode the read data is the write data at the SRAM's pins, with
+  // the enable and address pins folded into bits 9:0, so that scan controls
+  // the logic behind the read data and observes the logic in front of the
+  // pins. Bits 63:61 reach only the BIST compare, so nothing is folded there.
+  assign bypass_data = ram_wdata ^ {54'd0, ram_addr, ram_we, ram_ce};
+  assign rdata = test_mode ? bypass_data : ram_rdata;
+
 endmodule
--- a/rtl/slice/pifo_slice.sv
+++ b/rtl/slice/pifo_slice.sv
@@ -201,6 +201,7 @@
   for (genvar k = 0; k < LANES; k++) begin : gen_ram
     bucket_ram u_bucket_ram (
       .clk         (clk),
+      .test_mode   (test_mode),
       .bist_active (bist_active),
       .ce          (ram_ce[k]),
       .we          (ram_we[k]),
--- a/rtl/top/flow_bank.sv
+++ b/rtl/top/flow_bank.sv
@@ -1,6 +1,7 @@
 // One 128 x 64 flow state bank, shared between the spine and the BIST sequencer
 module flow_bank (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        bist_active,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
@@ -22,6 +23,8 @@
   logic [63:0] bank_write_mask;
   logic        bank_read_enable;
   logic [6:0]  bank_read_address;
+  logic [63:0] array_read_data;
+  logic [63:0] bypass_data;
 
   // BIST multiplexer
   assign bank_write_enable  = bist_active ? bist_write_enable : write_enable;
@@ -46,7 +49,17 @@
     .rclk      (clk),
     .ren_in    (bank_read_enable),
     .raddr_in  (bank_read_address),
-    .rdata_out (read_data)
+    .rdata_out (array_read_data)
   );
 
+  // Test bypass
+  // In test mode the read data is the write data at the bank's pins, with
+  // the enables, both addresses and the mask select folded into bits 16:0,
+  // so that scan controls the logic behind the read data and observes the
+  // logic in front of the pins. Bits 63:56 reach only the BIST compare, so
+  // nothing is folded there.
+  assign bypass_data = bank_write_data ^ {47'd0, bank_write_mask[32], bank_read_address, bank_read_enable,
+                                          bank_write_address, bank_write_enable};
+  assign read_data = test_mode ? bypass_data : array_read_data;
+
 endmodule
--- a/rtl/top/iller_pifo.sv
+++ b/rtl/top/iller_pifo.sv
@@ -424,6 +424,7 @@
   for (genvar b = 0; b < 8; b++) begin : g_bank
     flow_bank u_bank (
       .clk                (clk),
+      .test_mode          (test_mode),
       .bist_active        (bist_active),
       .write_enable       (bank_write_enable[b]),
       .write_address      (bank_write_address[b]),

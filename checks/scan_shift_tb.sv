// Scan shift through the chains of a slice or top netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

`ifdef SCAN_TOP
  localparam int SCAN_PINS = 22;
`else
  localparam int SCAN_PINS = 4;
`endif
  localparam int CODE_BITS = $clog2(MAX_LENGTH);
  // All zeros, all ones, one pass for each bit of the position, then a flush
  localparam int PASSES = 2 + CODE_BITS + 1;

  logic clk = 1'b0;
  logic [SCAN_PINS-1:0] scan_in = '0;
  wire  [SCAN_PINS-1:0] scan_out;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  iller_pifo dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .enq0_valid (1'b0),
    .enq0_desc  (64'd0),
    .enq1_valid (1'b0),
    .enq1_desc  (64'd0),
    .enq2_valid (1'b0),
    .enq2_desc  (64'd0),
    .enq3_valid (1'b0),
    .enq3_desc  (64'd0),
    .deq0_ready (1'b0),
    .deq1_ready (1'b0),
    .deq2_ready (1'b0),
    .deq3_ready (1'b0),
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .trst_n     (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pifo_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .enq_valid  (1'b0),
    .enq_entry  (60'd0),
    .enq_clamp  (1'b0),
    .deq_ready  (1'b0),
    .drop_ready (1'b0),
    .cfg_valid  (1'b0),
    .cfg_reg    (2'd0),
    .cfg_value  (6'd0),
    .bist_run   (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Expected QN of every flop, x until a known bit has reached it
  logic model [CHAINS][MAX_LENGTH];

  int errors = 0;
  int flop_checks = 0;
  int output_checks = 0;

  // QN that each flop should hold at the end of a pass
  function automatic logic pass_code(int pass, int position);
    if (pass == 0)
      return 1'b0;
    if (pass == 1)
      return 1'b1;
    if (pass < 2 + CODE_BITS)
      return 1'(position >> (pass - 2));
    return 1'b0;
  endfunction

  // Each scan flop passes on the inverse of what it takes, so a bit that ends
  // at position k was inverted k + 1 times on its way there.
  function automatic logic scan_bit(int pass, int cycle);
    int position;
    position = MAX_LENGTH - 1 - cycle;
    return pass_code(pass, position) ^ 1'(position + 1);
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s", message);
  endtask

  task automatic check_outputs();
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      expected = model[c][LENGTH[c] - 1];
      if (expected !== 1'bx) begin
        output_checks++;
        if (scan_out[PIN[c]] !== expected)
          report_error($sformatf("%s at scan_out[%0d]: %b, expected %b", CHAIN_NAME[c], PIN[c], scan_out[PIN[c]],
                                 expected));
      end
    end
  endtask

  task automatic check_flops(int pass);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        flop_checks++;
        if (state[c][k] !== model[c][k])
          report_error($sformatf("%s position %0d after pass %0d: QN %b, expected %b", CHAIN_NAME[c], k, pass,
                                 state[c][k], model[c][k]));
      end
    end
  endtask

  task automatic advance_model();
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = LENGTH[c] - 1; k > 0; k--)
        model[c][k] = ~model[c][k - 1];
      model[c][0] = ~scan_in[PIN[c]];
    end
  endtask

  initial begin
    if (CHAINS != SCAN_PINS) begin
      errors++;
      $display("%0d chains in the chain files for %0d scan pins", CHAINS, SCAN_PINS);
    end
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < MAX_LENGTH; k++)
        model[c][k] = 1'bx;

    for (int pass = 0; pass < PASSES; pass++) begin
      for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
        @(negedge clk);
        check_outputs();
        for (int c = 0; c < CHAINS; c++)
          scan_in[PIN[c]] = scan_bit(pass, cycle);
        @(posedge clk);
        advance_model();
      end
      #1 check_flops(pass);
    end

    $display("%0d chains, longest %0d flops, %0d passes: %0d flop and %0d scan_out comparisons, %0d mismatches",
             CHAINS, MAX_LENGTH, PASSES, flop_checks, output_checks, errors);
    if (errors == 0 && flop_checks > 0 && output_checks > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift failed");
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule

// Scan capture of the top with its four slices, on the netlists or on the RTL
`timescale 1ns/1ps

module scan_capture_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b0;
  logic tdi = 1'b0;
  logic scan_en = 1'b1;
  logic [3:0] enq_valid = '0;
  logic [3:0] deq_ready = '0;
  logic [63:0] enq0_desc = '0;
  logic [63:0] enq1_desc = '0;
  logic [63:0] enq2_desc = '0;
  logic [63:0] enq3_desc = '0;
  logic [21:0] scan_in = '0;
  wire  [21:0] scan_out;
  wire  [3:0] enq_ready;
  wire  [3:0] deq_valid;
  wire  [59:0] deq0_entry;
  wire  [59:0] deq1_entry;
  wire  [59:0] deq2_entry;
  wire  [59:0] deq3_entry;
  wire        drop_valid;
  wire  [9:0] drop_flow;
  wire [13:0] drop_length;
  wire [15:0] drop_handle;
  wire        tdo;

  // Shift and capture clock, 100 MHz
  always #5 clk = ~clk;

  iller_pifo dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enq0_valid (enq_valid[0]),
    .enq0_ready (enq_ready[0]),
    .enq0_desc  (enq0_desc),
    .enq1_valid (enq_valid[1]),
    .enq1_ready (enq_ready[1]),
    .enq1_desc  (enq1_desc),
    .enq2_valid (enq_valid[2]),
    .enq2_ready (enq_ready[2]),
    .enq2_desc  (enq2_desc),
    .enq3_valid (enq_valid[3]),
    .enq3_ready (enq_ready[3]),
    .enq3_desc  (enq3_desc),
    .deq0_valid (deq_valid[0]),
    .deq0_ready (deq_ready[0]),
    .deq0_entry (deq0_entry),
    .deq1_valid (deq_valid[1]),
    .deq1_ready (deq_ready[1]),
    .deq1_entry (deq1_entry),
    .deq2_valid (deq_valid[2]),
    .deq2_ready (deq_ready[2]),
    .deq2_entry (deq2_entry),
    .deq3_valid (deq_valid[3]),
    .deq3_ready (deq_ready[3]),
    .deq3_entry (deq3_entry),
    .drop_valid (drop_valid),
    .drop_flow  (drop_flow),
    .drop_length(drop_length),
    .drop_handle(drop_handle),
    .tck        (1'b0),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`ifdef REFERENCE
  `include "reference.svh"
`else
  `include "netlist.svh"
`endif

  logic [MAX_LENGTH-1:0] load_lines [PATTERNS*CHAINS];
  logic [INPUT_BITS-1:0] input_lines [PATTERNS];
  logic [MAX_LENGTH-1:0] load [CHAINS];
  logic [MAX_LENGTH-1:0] state [CHAINS];
  integer result;

  function automatic logic [289:0] outputs();
    return {tdo, drop_valid, drop_flow, drop_length, drop_handle, deq_valid, deq3_entry, deq2_entry, deq1_entry,
            deq0_entry, enq_ready};
  endfunction

  task automatic apply_inputs(int pattern);
    {trst_n, rst_n, tdi, tms, deq_ready, enq_valid, enq3_desc, enq2_desc, enq1_desc, enq0_desc} = input_lines[pattern];
  endtask

  task automatic release_inputs();
    {trst_n, rst_n, tdi, tms, deq_ready, enq_valid, enq3_desc, enq2_desc, enq1_desc, enq0_desc} = '0;
    trst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic write_state(logic [289:0] captured_outputs);
    for (int c = 0; c < CHAINS; c++)
      $fwrite(result, "%b\n", state[c]);
    $fwrite(result, "outputs %b\n", captured_outputs);
  endtask

  task automatic take_load(int pattern);
    for (int c = 0; c < CHAINS; c++)
      load[c] = load_lines[pattern * CHAINS + c];
  endtask

  initial begin
    logic [289:0] captured_outputs;
    string folder;

    if (!$value$plusargs("capture_dir=%s", folder))
      $fatal(1, "no +capture_dir");
    $readmemb({folder, "/load.txt"}, load_lines);
    $readmemh({folder, "/inputs.txt"}, input_lines);
`ifdef KNOWN_SRAM
    result = $fopen({folder, "/expected_known_sram.txt"}, "w");
`elsif REFERENCE
    result = $fopen({folder, "/expected.txt"}, "w");
`else
    result = $fopen({folder, "/unloaded.txt"}, "w");
`endif

    // The TAP is cleared once and stays in reset, since tck never runs. The
    // clear is an edge, which the RTL's asynchronous reset needs.
    #1 trst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    trst_n = 1'b1;

`ifdef REFERENCE
    // Each pattern: the synchronizer released as by the load, the registers
    // written, the SRAMs' read data unknown (or random, in the run that
    // shows where the unknowns come from), then one capture edge
    for (int p = 0; p < PATTERNS; p++) begin
      @(negedge clk);
      release_inputs();
      scan_en = 1'b1;
      repeat (2) @(posedge clk);
      @(negedge clk);
      take_load(p);
      write_registers(load);
      #1 read_registers(state);
      for (int c = 0; c < CHAINS; c++) begin
        if (state[c] !== load[c]) begin
          $error("reference: chain %0d does not hold its load after the write", c);
        end
      end
`ifdef KNOWN_SRAM
      random_sram_outputs();
`else
      unknown_sram_outputs();
`endif
      scan_en = 1'b0;
      apply_inputs(p);
      #3 captured_outputs = outputs();
      @(posedge clk);
      #1 read_registers(state);
      write_state(captured_outputs);
    end
`else
    // Each pattern: shift in its load while the last capture shifts out,
    // then one capture edge. Each scan flop passes on the inverse of what it
    // holds, so a bit that ends at position k is shifted in inverted k times,
    // and the value of position L-1-t reaches scan_out at cycle t inverted
    // t+1 times.
    begin
      int loaded;
      loaded = $fopen({folder, "/loaded.txt"}, "w");
      for (int p = 0; p <= PATTERNS; p++) begin
        if (p < PATTERNS)
          take_load(p);
        for (int c = 0; c < CHAINS; c++)
          state[c] = '0;
        for (int t = 0; t < MAX_LENGTH; t++) begin
          @(negedge clk);
          for (int c = 0; c < CHAINS; c++) begin
            if (p > 0 && t < LENGTH[c])
              state[c][LENGTH[c] - 1 - t] = scan_out[PIN[c]] ^ !t[0];
            if (p < PATTERNS && MAX_LENGTH - 1 - t < LENGTH[c])
              scan_in[PIN[c]] = load[c][MAX_LENGTH - 1 - t] ^ 1'((MAX_LENGTH - 1 - t) & 1);
            else
              scan_in[PIN[c]] = 1'b0;
          end
          @(posedge clk);
        end
        if (p > 0)
          write_state(captured_outputs);
        if (p == PATTERNS)
          break;

        // Loaded values, read at each flop, for the check of the load
        #1;
        for (int c = 0; c < CHAINS; c++) begin
          state[c] = '0;
          for (int k = 0; k < LENGTH[c]; k++)
            state[c][k] = !flop_qn[c][k];
          $fwrite(loaded, "%b\n", state[c]);
        end

        @(negedge clk);
        unknown_sram_outputs();
        scan_en = 1'b0;
        apply_inputs(p);
        #3 captured_outputs = outputs();
        @(posedge clk);
        #1 release_inputs();
        scan_en = 1'b1;
      end
      $fclose(loaded);
    end
`endif

    $fclose(result);
    $display("SCAN CAPTURE RUN PASS");
    $finish;
  end

endmodule

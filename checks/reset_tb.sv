// Control outputs of the block from an all-x start through both resets and light traffic
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int READY_LIMIT = 136;
  localparam int PACKETS = 16;
  localparam int TRAFFIC_CYCLES = 300;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'bx;
  logic trst_n = 1'bx;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;

  logic [3:0]  enq_valid = '0;
  wire  [3:0]  enq_ready;
  logic [63:0] enq_desc [4];
  wire  [3:0]  deq_valid;
  logic [3:0]  deq_ready = '1;
  wire  drop_valid;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  iller_pifo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq0_valid  (enq_valid[0]),
    .enq0_ready  (enq_ready[0]),
    .enq0_desc   (enq_desc[0]),
    .enq1_valid  (enq_valid[1]),
    .enq1_ready  (enq_ready[1]),
    .enq1_desc   (enq_desc[1]),
    .enq2_valid  (enq_valid[2]),
    .enq2_ready  (enq_ready[2]),
    .enq2_desc   (enq_desc[2]),
    .enq3_valid  (enq_valid[3]),
    .enq3_ready  (enq_ready[3]),
    .enq3_desc   (enq_desc[3]),
    .deq0_valid  (deq_valid[0]),
    .deq0_ready  (deq_ready[0]),
    .deq0_entry  (),
    .deq1_valid  (deq_valid[1]),
    .deq1_ready  (deq_ready[1]),
    .deq1_entry  (),
    .deq2_valid  (deq_valid[2]),
    .deq2_ready  (deq_ready[2]),
    .deq2_entry  (),
    .deq3_valid  (deq_valid[3]),
    .deq3_ready  (deq_ready[3]),
    .deq3_entry  (),
    .drop_valid  (drop_valid),
    .drop_flow   (),
    .drop_length (),
    .drop_handle (),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (22'd0),
    .scan_out    ()
  );

  initial
    for (int p = 0; p < 4; p++)
      enq_desc[p] = '0;

  // Checks once the reset has acted
  bit core_checked = 1'b0;
  bit tap_checked = 1'b0;
  int core_samples = 0;
  int tap_samples = 0;
  int errors = 0;
  bit reported [string];

  task automatic report_unknown(string name, logic value, string clock);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("UNKNOWN %s = %b at %t (%s)", name, value, $realtime, clock);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(enq_ready[p]))
          report_unknown($sformatf("enq%0d_ready", p), enq_ready[p], "clk");
        if ($isunknown(deq_valid[p]))
          report_unknown($sformatf("deq%0d_valid", p), deq_valid[p], "clk");
      end
      if ($isunknown(drop_valid))
        report_unknown("drop_valid", drop_valid, "clk");
      if (!rst_n && (enq_ready !== 4'd0 || deq_valid !== 4'd0 || drop_valid !== 1'b0)) begin
        errors++;
        $display("NOT IDLE IN RESET at %t: enq_ready %b, deq_valid %b, drop_valid %b", $realtime, enq_ready,
                 deq_valid, drop_valid);
      end
    end
  end

  // tdo changes on the falling edge of tck and is read on the rising one
  always @(posedge tck) begin
    if (tap_checked) begin
      tap_samples++;
      if ($isunknown(tdo))
        report_unknown("tdo", tdo, "tck");
    end
  end

  // Test access port: trst_n for one tck period, then IDCODE out through Shift-DR
  task automatic tap_step(logic mode, logic data = 1'b0);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  bit tap_done = 1'b0;

  // Both resets are asserted with an edge, since a reset that is low from time
  // zero never wakes an always block that waits for its falling edge.
  initial begin
    #0.1 rst_n = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    #1 tap_checked = 1'b1;
    #(TCK_PERIOD) trst_n = 1'b1;
    repeat (3)
      tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32)
      tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_done = 1'b1;
  end

  // Core: minimum reset, flow initialization, then packets on every pipe
  int ready_cycle = -1;
  int sent [4] = '{default: 0};
  int dequeued [4] = '{default: 0};

  function automatic logic [63:0] packet(int pipe, int number);
    logic [9:0] flow;
    logic [13:0] length;
    logic [15:0] handle;
    flow = 10'(number * 4 + pipe);
    length = 14'(64 + 97 * number);
    handle = 16'(pipe * 256 + number);
    return {2'b00, flow, length, handle, 22'd0};
  endfunction

  initial begin
    @(posedge clk);
    core_checked = 1'b1;
    repeat (RESET_CYCLES - 1)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle <= READY_LIMIT && ready_cycle < 0; cycle++) begin
      @(posedge clk);
      if (enq_ready === 4'hf)
        ready_cycle = cycle;
    end
    if (ready_cycle < 0) begin
      errors++;
      $display("enq_ready %b still not high %0d cycles after reset", enq_ready, READY_LIMIT);
    end

    // Handshakes are judged mid-cycle, where the registered readies and valids
    // already hold what the next rising edge will see.
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        enq_valid[p] = sent[p] < PACKETS;
        enq_desc[p] = packet(p, sent[p]);
        if (enq_valid[p] && enq_ready[p] === 1'b1)
          sent[p]++;
        if (deq_valid[p] === 1'b1 && deq_ready[p])
          dequeued[p]++;
      end
    end
    @(negedge clk);
    enq_valid = '0;

    wait (tap_done);
    for (int p = 0; p < 4; p++) begin
      $display("pipe %0d: %0d sent, %0d dequeued", p, sent[p], dequeued[p]);
      if (dequeued[p] == 0) begin
        errors++;
        $display("deq%0d delivered no entry", p);
      end
    end
    $display("enq_ready rose %0d cycles after reset release; %0d clk and %0d tck samples, %0d errors", ready_cycle,
             core_samples, tap_samples, errors);
    if (errors == 0 && core_samples > 0 && tap_samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("control outputs unknown or active in reset");
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule

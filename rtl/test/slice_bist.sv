// March C- engine for the four bucket SRAMs of a slice, which are tested in
// parallel with one address sequence. The SRAMs are single-port, so a read and
// the write that follows it take a cycle each, and a full run lasts about
// 2,560 cycles. A sticky fail bit records any mismatch, and done and fail hold
// until bist_run falls, when the engine returns to idle.
module slice_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_run,
  output logic             bist_active,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_wdata,
  input  logic [3:0][63:0] ram_rdata,
  output logic             bist_done,
  output logic             bist_fail
);

  typedef enum logic [2:0] {
    UP_W0,
    UP_R0_W1,
    UP_R1_W0,
    DOWN_R0_W1,
    DOWN_R1_W0,
    UP_R0,
    DRAIN,
    FINISHED
  } march_element_t;

  march_element_t element;
  logic [7:0] address;
  logic write_phase;
  logic marching;
  logic paired;
  logic descending;
  logic next_descending;
  logic last_address;
  logic address_done;
  logic check;
  logic expect_value;
  logic mismatch;

  // Run level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_run;
    end
  end

  // Element decode
  assign marching = bist_active && element inside {UP_W0, UP_R0_W1, UP_R1_W0, DOWN_R0_W1, DOWN_R1_W0, UP_R0};
  assign paired = element inside {UP_R0_W1, UP_R1_W0, DOWN_R0_W1, DOWN_R1_W0};
  assign descending = element inside {DOWN_R0_W1, DOWN_R1_W0};
  assign next_descending = element inside {UP_R1_W0, DOWN_R0_W1};
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign address_done = !paired || write_phase;

  // Read then write
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      write_phase <= 1'b0;
    end else if (marching && paired) begin
      write_phase <= !write_phase;
    end
  end

  // Element sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      element <= UP_W0;
    end else if (element == DRAIN) begin
      element <= FINISHED;
    end else if (marching && address_done && last_address) begin
      element <= march_element_t'(element + 3'd1);
    end
  end

  // Address sequence
  always_ff @(posedge clk) begin
    if (!bist_active) begin
      address <= '0;
    end else if (marching && address_done && last_address) begin
      address <= next_descending ? '1 : '0;
    end else if (marching && address_done && descending) begin
      address <= address - 8'd1;
    end else if (marching && address_done) begin
      address <= address + 8'd1;
    end
  end

  // SRAM access
  assign ram_ce = marching;
  assign ram_we = marching && (element == UP_W0 || write_phase);
  assign ram_addr = address;
  assign ram_wdata = {64{element[0]}};

  // Read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= ram_ce && !ram_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= !element[0];
  end

  assign mismatch = ram_rdata != {256{expect_value}};

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= bist_fail || (check && mismatch);
      bist_done <= element == FINISHED;
    end
  end

  // Assertions
  // Checks wait for a reset to have acted, since a random start state means nothing
`ifndef SYNTHESIS
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  assert property (@(posedge clk) disable iff (!checking) !bist_active |-> !ram_ce);
  assert property (@(posedge clk) disable iff (!checking) bist_done |-> !ram_ce && !check);
  assert property (@(posedge clk) disable iff (!checking) ram_we |-> ram_ce);
  assert property (@(posedge clk) disable iff (!checking) bist_active && bist_fail |=> bist_fail || !bist_active);
  assert property (@(posedge clk) disable iff (!checking) bist_active && bist_done |=> bist_done || !bist_active);
`endif

endmodule

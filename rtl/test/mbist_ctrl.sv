// March C- sequencer for the eight flow banks, which also gathers the results
// of the four slice engines into the status word read by the TAP. All banks
// follow one address sequence, and a read and a write of the same word share a
// cycle, so each element takes one cycle a word. A sticky fail bit records any
// mismatch, done rises after the last read has been checked, and everything
// returns to idle as soon as run falls.
module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  output logic             active,
  output logic             slice_run,
  input  logic [3:0]       slice_done,
  input  logic [3:0]       slice_fail,
  output logic             bank_wen,
  output logic [6:0]       bank_waddr,
  output logic [63:0]      bank_wdata,
  output logic             bank_ren,
  output logic [6:0]       bank_raddr,
  input  logic [7:0][63:0] bank_rdata,
  output logic [9:0]       status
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
  logic [6:0] address;
  logic marching;
  logic descending;
  logic next_descending;
  logic last_address;
  logic check;
  logic expect_value;
  logic mismatch;
  logic fail;
  logic done;
  logic [7:0] slice_status;

  // Run level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slice_run <= 1'b0;
    end else begin
      active <= run;
      slice_run <= run;
    end
  end

  // Element decode
  assign marching = active && element inside {UP_W0, UP_R0_W1, UP_R1_W0, DOWN_R0_W1, DOWN_R1_W0, UP_R0};
  assign descending = element inside {DOWN_R0_W1, DOWN_R1_W0};
  assign next_descending = element inside {UP_R1_W0, DOWN_R0_W1};
  assign last_address = descending ? address == 7'd0 : address == 7'd127;

  // Element sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      element <= UP_W0;
    end else if (element == DRAIN) begin
      element <= FINISHED;
    end else if (marching && last_address) begin
      element <= march_element_t'(element + 3'd1);
    end
  end

  // Address sequence
  always_ff @(posedge clk) begin
    if (!active) begin
      address <= '0;
    end else if (marching && last_address) begin
      address <= next_descending ? '1 : '0;
    end else if (marching && descending) begin
      address <= address - 7'd1;
    end else if (marching) begin
      address <= address + 7'd1;
    end
  end

  // Bank access
  // A word is read and written in the same cycle. The register file returns
  // the old word on such a read, so every word is still read before it is
  // written, as March C- requires.
  assign bank_ren = marching && element != UP_W0;
  assign bank_wen = marching && element != UP_R0;
  assign bank_raddr = address;
  assign bank_waddr = address;
  assign bank_wdata = {64{element[0]}};

  // Read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bank_ren;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= !element[0];
  end

  assign mismatch = bank_rdata != {512{expect_value}};

  // Bank result
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      fail <= fail || (check && mismatch);
      done <= element == FINISHED;
    end
  end

  // Slice results
  // Register the slice results here so that every status bit leaves a flop of
  // this module before it crosses to tck.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_status <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slice_status[2*s] <= slice_done[s];
        slice_status[2*s+1] <= slice_fail[s];
      end
    end
  end

  assign status = {slice_status, fail, done};

  // Assertions
  // Checks wait for a reset to have acted, since a random start state means nothing
`ifndef SYNTHESIS
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  assert property (@(posedge clk) disable iff (!checking) !active |-> !bank_ren && !bank_wen);
  assert property (@(posedge clk) disable iff (!checking) done |-> !bank_ren && !bank_wen && !check);
  assert property (@(posedge clk) disable iff (!checking) active && fail |=> fail || !active);
  assert property (@(posedge clk) disable iff (!checking) active && done |=> done || !active);
`endif

endmodule

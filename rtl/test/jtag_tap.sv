// IEEE 1149.1 test access port that starts memory BIST and reads back its
// status. The state machine, the 4-bit instruction register and one shared
// data shift register run on tck and are cleared asynchronously by trst_n.
// Capture, shift and update act on the rising edge of tck, and tdo changes on
// the falling edge.
module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_run,
  input  logic [9:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] CODE_IDCODE     = 4'b0001;
  localparam logic [3:0] CODE_MBIST_RUN  = 4'b0010;
  localparam logic [3:0] CODE_MBIST_STAT = 4'b0011;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic [9:0] status_sync;
  logic select_idcode;
  logic select_run;
  logic select_status;

  // Status crossing
  // Each bit gets its own two-flop synchronizer without a common handshake.
  // That is safe because every status bit only rises while the run bit is
  // high, and a fail bit is read only once its done bit has been seen.
  sync_2ff #(
    .WIDTH (10)
  ) u_status_sync (
    .clk      (tck),
    .async_in (mbist_status),
    .sync_out (status_sync)
  );

  // State machine
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= CODE_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= CODE_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Instruction decode
  assign select_idcode = instruction == CODE_IDCODE;
  assign select_run    = instruction == CODE_MBIST_RUN;
  assign select_status = instruction == CODE_MBIST_STAT;

  // Data registers
  // One shift register serves every instruction. Bit 0 always drives tdo,
  // and tdi enters at the top bit of the selected register's length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE;
      end else if (select_status) begin
        data_shift[9:0] <= status_sync;
      end else if (select_run) begin
        data_shift[0] <= mbist_run;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_status) begin
        data_shift[9:0] <= {tdi, data_shift[9:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Run bit
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_run) begin
      mbist_run <= data_shift[0];
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

// Ingress port of one pipe. The head register next to the pins is what the
// bank arbiter reads, and a skid register behind it takes the one descriptor
// that can still arrive after the registered ready falls. Only descriptor bits
// [63:22] are kept, and a discard (kind 3) is accepted without being stored.
module enq_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        writes_held,
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_desc,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [9:0]  head_flow,
  output logic [29:0] head_payload,
  output logic        holds_slice_write,
  output logic        head_late
);

  localparam logic [1:0] KIND_SLICE_WRITE = 2'd2;
  localparam logic [1:0] KIND_DISCARD     = 2'd3;

  logic [41:0] head;
  logic [41:0] skid;
  logic        skid_late;
  logic        skid_valid;
  logic        store;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_clock;
  logic        skid_clock;

  // Transfer at the pins
  assign store = enq_valid && enq_ready && enq_desc[63:62] != KIND_DISCARD;

  // Occupancy
  assign head_free = !head_valid || head_pop;
  assign head_load = head_free && (skid_valid || store);
  assign skid_load = store && (skid_valid || !head_free);
  assign head_valid_next = head_free ? skid_valid || store : 1'b1;
  assign skid_valid_next = head_free ? skid_valid && store : skid_valid || store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      enq_ready <= open && !(head_valid_next && skid_valid_next);
    end
  end

  // Descriptor registers
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  // A slice write that arrives while another is held anywhere is marked
  // late, so that cfg_decode sends the writes in the order of their transfers
  always_ff @(posedge head_clock) begin
    head <= skid_valid ? skid : enq_desc[63:22];
    head_late <= skid_valid ? skid_late : writes_held;
  end

  always_ff @(posedge skid_clock) begin
    skid <= enq_desc[63:22];
    skid_late <= writes_held;
  end

  // Head fields
  assign head_kind = head[41:40];
  assign head_flow = head[39:30];
  assign head_payload = head[29:0];
  assign holds_slice_write = (head_valid && head[41:40] == KIND_SLICE_WRITE)
                          || (skid_valid && skid[41:40] == KIND_SLICE_WRITE);

`ifndef SYNTHESIS
  // Checks
  // They start a cycle after a reset has been seen, because the state before
  // the first reset is random or unknown.
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  assert property (@(posedge clk) disable iff (!checking) store |-> !(head_valid && skid_valid));
  assert property (@(posedge clk) disable iff (!checking) head_pop |-> head_valid);
`endif

endmodule

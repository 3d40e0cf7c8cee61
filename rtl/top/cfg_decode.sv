// Slice writes and the spine's copy of each slice's bucket width. From the
// cycle after a slice write's transfer, and while any port holds one, every
// enq port is closed. Once no other descriptor waits at a port head and
// nothing tagged is left between the tag stage and the slices, the oldest
// write is sent (the lowest port among writes of one cycle), and its head is
// released when the slice's answer has been captured here. The enqueue lanes
// take no request while a write waits for its answer.
module cfg_decode (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            init_busy,
  input  logic [3:0]      head_valid,
  input  logic [3:0][1:0] head_kind,
  input  logic [3:0][9:0] head_flow,
  input  logic [3:0]      holds_slice_write,
  input  logic [3:0]      transfer_late,
  input  logic            lanes_empty,
  input  logic            crossbar_empty,
  output logic            ports_open,
  output logic            lanes_hold,
  output logic [3:0]      slice_write_pop,
  output logic [3:0]      slice_cfg_valid,
  output logic [1:0]      slice_cfg_reg,
  output logic [5:0]      slice_cfg_value,
  input  logic [3:0]      slice_cfg_ack,
  input  logic [3:0][3:0] slice_cfg_width,
  output logic [3:0][3:0] width
);

  localparam logic [1:0] KIND_SLICE_WRITE = 2'd2;

  logic       waiting;
  logic [1:0] port;
  logic [1:0] target;
  logic [3:0] ack;
  logic [3:0] pending;
  logic [3:0] early;
  logic       other_waiting;
  logic       send;
  logic [1:0] first;
  logic       write_clock;

  // Port heads
  // A write taken in the cycle after another one's transfer is late. It
  // waits for every earlier write, also one still behind a packet, since
  // that packet keeps other_waiting set until it has left its port.
  always_comb begin
    first = 2'd0;
    other_waiting = 1'b0;
    for (int p = 0; p < 4; p++) begin
      pending[p] = head_valid[p] && head_kind[p] == KIND_SLICE_WRITE;
      early[p] = pending[p] && !transfer_late[p];
    end
    for (int p = 3; p >= 0; p--) begin
      if (early == 4'd0 ? pending[p] : early[p]) begin
        first = 2'(p);
      end
      if (head_valid[p] && head_kind[p] != KIND_SLICE_WRITE) begin
        other_waiting = 1'b1;
      end
    end
  end

  assign send = !waiting && pending != 4'd0 && !other_waiting && lanes_empty && crossbar_empty;
  assign ports_open = !init_busy && !waiting && holds_slice_write == 4'd0;

  // A descriptor taken in the cycle after the write's transfer reaches its
  // port head after the send, so it is held here and tagged with the new width
  assign lanes_hold = waiting;

  // Write sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      slice_cfg_valid <= '0;
      ack <= '0;
    end else begin
      if (send) begin
        waiting <= 1'b1;
      end else if (waiting && ack[target]) begin
        waiting <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        slice_cfg_valid[s] <= send && head_flow[first][9:8] == 2'(s);
      end
      ack <= slice_cfg_ack;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    port <= first;
    target <= head_flow[first][9:8];
    slice_cfg_reg <= head_flow[first][7:6];
    slice_cfg_value <= head_flow[first][5:0];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slice_write_pop[p] = waiting && ack[target] && port == 2'(p);
    end
  end

  // Bucket width copies
  always_ff @(posedge clk) begin
    width <= slice_cfg_width;
  end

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

  assert property (@(posedge clk) disable iff (!checking) waiting |-> holds_slice_write != 4'd0);
`endif

endmodule

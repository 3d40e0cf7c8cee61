// One rank computer of the spine. An operation that wins its bank reads the
// flow word, multiplies out its cost over two stages while its last tag is
// collected from the bank or from the write-backs of younger stages, and in
// the tag stage computes the new last tag, which is written back four cycles
// after the read. The rewind lane (REWIND = 1) has the same stages with the
// drop arithmetic in its tag stage, and fills its idle cycles with scrub reads.
module tag_lane #(
  parameter bit REWIND = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             op_valid,
  input  logic             op_kind,
  input  logic [9:0]       op_flow,
  input  logic [29:0]      op_payload,
  input  logic             op_clamp,
  output logic             op_taken,
  input  logic             scrub_enable,
  output logic             request_valid,
  output logic [9:0]       request_flow,
  output logic             request_scrub,
  input  logic             grant,
  output logic [7:0]       read_select,
  input  logic [63:0]      read_word,
  input  logic [2:0]       forward_hit,
  input  logic [2:0][31:0] forward_tag,
  input  logic [4:0]       forward_select,
  input  logic [4:0][31:0] writeback_tags,
  input  logic [3:0][31:0] vtime,
  input  logic [3:0][3:0]  width,
  output logic [3:0]       stage_valid,
  output logic [3:0]       stage_flow_write,
  output logic [3:0][9:0]  stage_flow,
  output logic [45:0]      writeback_word,
  output logic [2:0]       packets_in_flight,
  output logic             result_valid,
  output logic [59:0]      result_entry,
  output logic             result_clamp,
  output logic [1:0]       result_slice
);

  logic        request_kind;

  logic        s1_valid;
  logic        s1_kind;
  logic        s1_mark;
  logic [9:0]  s1_flow;
  logic [7:0]  s1_bank;
  logic [29:0] s1_payload;
  logic        s1_forward_valid;
  logic [31:0] s1_forward_tag;

  logic        s2_valid;
  logic        s2_kind;
  logic        s2_mark;
  logic [9:0]  s2_flow;
  logic [29:0] s2_payload;
  logic [31:0] s2_last;
  logic [11:0] s2_weight;
  logic [1:0]  s2_slice;
  logic [2:0][17:0] s2_product;

  logic        s3_valid;
  logic        s3_kind;
  logic        s3_mark;
  logic [9:0]  s3_flow;
  logic [29:0] s3_payload;
  logic [31:0] s3_last;
  logic [11:0] s3_weight;
  logic [1:0]  s3_slice;
  logic [3:0]  s3_vtime_select;
  logic [17:0] s3_cost;
  logic [4:0]  s3_select;

  logic        s4_valid;
  logic        s4_kind;
  logic [9:0]  s4_flow;
  logic [29:0] s4_payload;
  logic [31:0] s4_last;
  logic [11:0] s4_weight;
  logic [1:0]  s4_slice;
  logic        s4_clamp;

  logic [13:0] length;
  logic [25:0] product;
  logic [1:0]  vtime_slice;
  logic [31:0] forwarded;
  logic [31:0] last;
  logic [31:0] slice_vtime;
  logic [3:0]  slice_width;
  logic [31:0] difference;
  logic        ahead;
  logic [31:0] new_last;
  logic [11:0] new_weight;
  logic [1:0]  new_slice;

  logic        s2_clock;
  logic        s3_clock;
  logic        s4_clock;

  // Request
  if (REWIND) begin : g_scrub
    logic [9:0] scrub_flow;

    assign request_valid = op_valid || scrub_enable;
    assign request_flow = op_valid ? op_flow : scrub_flow;
    assign request_scrub = !op_valid;
    assign request_kind = !op_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scrub_flow <= '0;
      end else if (grant && !op_valid) begin
        scrub_flow <= scrub_flow + 10'd1;
      end
    end
  end else begin : g_enqueue
    assign request_valid = op_valid;
    assign request_flow = op_flow;
    assign request_scrub = 1'b0;
    assign request_kind = op_kind;
  end

  assign op_taken = grant && op_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= grant;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Read stage
  // These registers load every cycle, so the late grant only reaches the valid bit.
  always_ff @(posedge clk) begin
    s1_kind <= request_kind;
    s1_flow <= request_flow;
    s1_bank <= 8'd1 << request_flow[2:0];
    s1_payload <= op_payload;
    s1_forward_valid <= forward_hit[0];
    s1_forward_tag <= forward_tag[0];
  end

  // Read data and first multiply stage
  // The inverse weight is split into three 4-bit digits, which keeps the
  // stage short behind the register file's late read data.
  assign read_select = s1_bank;
  assign length = s1_payload[29:16];

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_kind <= s1_kind;
    s2_flow <= s1_flow;
    s2_payload <= s1_payload;
    s2_weight <= read_word[43:32];
    s2_slice <= read_word[45:44];
    s2_product[0] <= length * read_word[35:32];
    s2_product[1] <= length * read_word[39:36];
    s2_product[2] <= length * read_word[43:40];
    if (forward_hit[1]) begin
      s2_last <= forward_tag[1];
    end else if (s1_forward_valid) begin
      s2_last <= s1_forward_tag;
    end else begin
      s2_last <= read_word[31:0];
    end
  end

  // Second multiply stage
  assign product = 26'(s2_product[0]) + 26'({s2_product[1], 4'd0}) + {s2_product[2], 8'd0};
  assign vtime_slice = !REWIND && s2_kind ? s2_payload[17:16] : s2_slice;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_kind <= s2_kind;
    s3_flow <= s2_flow;
    s3_payload <= s2_payload;
    s3_weight <= s2_weight;
    s3_slice <= s2_slice;
    s3_cost <= product[25:8];
    s3_last <= forward_hit[2] ? forward_tag[2] : s2_last;
    s3_select <= forward_select;
    s3_vtime_select <= 4'd1 << vtime_slice;
  end

  // Clamp mark of a drop notice
  if (REWIND) begin : g_mark
    always_ff @(posedge clk) begin
      s1_mark <= op_clamp;
    end

    always_ff @(posedge s2_clock) begin
      s2_mark <= s1_mark;
    end

    always_ff @(posedge s3_clock) begin
      s3_mark <= s2_mark;
    end
  end else begin : g_no_mark
    assign s1_mark = 1'b0;
    assign s2_mark = 1'b0;
    assign s3_mark = 1'b0;
  end

  // Tag stage operands
  always_comb begin
    forwarded = '0;
    for (int j = 0; j < 5; j++) begin
      forwarded = forwarded | (writeback_tags[j] & {32{s3_select[j]}});
    end
    slice_vtime = '0;
    slice_width = '0;
    for (int s = 0; s < 4; s++) begin
      slice_vtime = slice_vtime | (vtime[s] & {32{s3_vtime_select[s]}});
      slice_width = slice_width | (width[s] & {4{s3_vtime_select[s]}});
    end
  end

  assign last = s3_select != 5'd0 ? forwarded : s3_last;
  assign difference = last - slice_vtime;
  assign ahead = difference[31:19] == 13'd0;

  if (REWIND) begin : g_rewind
    logic [31:0] rewound;
    logic        keep;

    // Rewind, clamped notice and scrub
    assign rewound = last - 32'(s3_cost);
    assign keep = ahead && difference[18:0] >= 19'(s3_cost);

    always_comb begin
      if (s3_kind) begin
        new_last = ahead ? last : slice_vtime;
      end else if (s3_mark) begin
        new_last = last;
      end else begin
        new_last = keep ? rewound : slice_vtime;
      end
    end

    assign new_weight = s3_weight;
    assign new_slice = s3_slice;
    assign s4_clamp = 1'b0;
  end else begin : g_finish
    logic [19:0] limit;
    logic [19:0] offset;
    logic        clamp;
    logic [31:0] finish;

    // Finish tag
    // The offset from V and the three candidate tags are formed side by side,
    // so that only the final select waits for the clamp compare.
    assign limit = (20'd15 << slice_width) - 20'd1;
    assign offset = last[19:0] - slice_vtime[19:0] + 20'(s3_cost);
    assign clamp = ahead ? offset > limit : 20'(s3_cost) > limit;

    always_comb begin
      if (clamp) begin
        finish = slice_vtime + 32'(limit);
      end else if (ahead) begin
        finish = last + 32'(s3_cost);
      end else begin
        finish = slice_vtime + 32'(s3_cost);
      end
    end

    // Flow write
    always_comb begin
      if (!s3_kind) begin
        new_last = finish;
      end else if (s3_payload[15]) begin
        new_last = slice_vtime;
      end else begin
        new_last = last;
      end
    end

    assign new_weight = s3_kind ? s3_payload[29:18] : s3_weight;
    assign new_slice = s3_kind ? s3_payload[17:16] : s3_slice;

    always_ff @(posedge s4_clock) begin
      s4_clamp <= !s3_kind && clamp;
    end
  end

  // Tag register
  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_kind <= s3_kind;
    s4_flow <= s3_flow;
    s4_payload <= s3_payload;
    s4_last <= new_last;
    s4_weight <= new_weight;
    s4_slice <= new_slice;
  end

  // Stage state for the crossbar
  assign stage_valid = {s4_valid, s3_valid, s2_valid, s1_valid};
  assign stage_flow = {s4_flow, s3_flow, s2_flow, s1_flow};
  assign stage_flow_write = REWIND ? 4'd0 : stage_valid & {s4_kind, s3_kind, s2_kind, s1_kind};
  assign writeback_word = {s4_slice, s4_weight, s4_last};
  assign packets_in_flight = 3'(s1_valid && !s1_kind) + 3'(s2_valid && !s2_kind)
                           + 3'(s3_valid && !s3_kind) + 3'(s4_valid && !s4_kind);

  // Result
  assign result_valid = s4_valid && !s4_kind;
  assign result_entry = {s4_last[19:0], s4_flow, s4_payload};
  assign result_clamp = s4_clamp;
  assign result_slice = s4_slice;

endmodule

// One rank computer of the spine. An operation that wins its bank reads the
// flow word, multiplies out its cost over two stages while its last tag is
// collected from the bank or from the write-backs of younger stages, and in
// the tag stage computes the new last tag, which is written back four cycles
// after the read. The stage before the tag stage selects V and the clamp
// limit of the flow's slice and forms the sums that do not need the last tag,
// so the tag stage itself is one select, two subtractions and a final select.
// Tags are 42 bits, V extended by its era, and the rank is the tag's low 20
// bits. The rewind lane (REWIND = 1) has the same stages with the drop
// arithmetic.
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
  output logic             request_valid,
  output logic [9:0]       request_flow,
  input  logic             grant,
  output logic [7:0]       read_select,
  input  logic [63:0]      read_word,
  input  logic [2:0]       forward_hit,
  input  logic [2:0][41:0] forward_tag,
  input  logic [4:0]       forward_select,
  input  logic [4:0][41:0] writeback_tags,
  input  logic [3:0][31:0] vtime,
  input  logic [3:0][9:0]  vtime_era,
  input  logic [3:0][9:0]  vtime_era_next,
  input  logic [3:0][3:0]  width,
  output logic [3:0]       stage_valid,
  output logic [3:0]       stage_flow_write,
  output logic [3:0][9:0]  stage_flow,
  output logic [55:0]      writeback_word,
  output logic             writeback_tag_only,
  output logic [2:0]       packets_in_flight,
  output logic             result_valid,
  output logic [19:0]      result_rank,
  output logic             result_clamp,
  output logic [1:0]       result_slice,
  output logic [39:0]      result_notice
);

  // An enqueue lane keeps only the payload bits that the multiply and a flow
  // write use. A packet's length and handle wait for it in the slice
  // crossbar's store, while the rewind lane carries its whole notice.
  localparam int PAYLOAD_LOW = REWIND ? 0 : 15;

  logic                   s1_valid;
  logic                   s1_kind;
  logic [9:0]             s1_flow;
  logic [7:0]             s1_bank;
  logic [29:PAYLOAD_LOW]  s1_payload;
  logic [15:0]            s1_triple;
  logic                   s1_forward_valid;
  logic [41:0]            s1_forward_tag;

  logic        s2_valid;
  logic        s2_kind;
  logic [9:0]  s2_flow;
  logic [1:0]  s2_slice;
  logic [41:0] s2_last;
  logic [17:4] s2_product_low;
  logic [17:0] s2_product_middle;
  logic [17:0] s2_product_high;
  logic [31:0] s2_vtime;

  logic        s3_valid;
  logic        s3_kind;
  logic [9:0]  s3_flow;
  logic [1:0]  s3_slice;
  logic [41:0] s3_last;
  logic [17:0] s3_cost;
  logic [5:0]  s3_select;
  logic [31:0] s3_vtime;
  logic [31:0] s3_bound;

  logic        s4_valid;
  logic        s4_kind;
  logic [9:0]  s4_flow;
  logic [41:0] s4_last;

  logic [13:0]      length;
  logic [3:0][15:0] multiple;
  logic [2:0][17:0] digit_product;
  logic [25:0]      product;
  logic [17:0]      cost;
  logic [1:0]       vtime_slice;
  logic [41:0]      read_tag;
  logic [41:0]      last;
  logic [39:0]      vtime_cost;
  logic [9:0]       era;
  logic [9:0]       era_next;
  logic [41:0]      vtime_full;
  logic [12:0]      last_high_less;
  logic             era_match;
  logic             ahead;
  logic             past_bound;
  logic [41:0]      new_last;

  logic        s2_clock;
  logic        s3_clock;
  logic        s4_clock;

  // Request
  // In the rewind lane op_kind marks a scrub, elsewhere a flow write.
  assign request_valid = op_valid;
  assign request_flow = op_flow;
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
    s1_kind <= op_kind;
    s1_flow <= op_flow;
    s1_bank <= 8'd1 << op_flow[2:0];
    s1_payload <= op_payload[29:PAYLOAD_LOW];
    s1_triple <= 16'(op_payload[29:16]) + {1'b0, op_payload[29:16], 1'b0};
    s1_forward_valid <= forward_hit[0];
    s1_forward_tag <= forward_tag[0];
  end

  // Read data and first multiply stage
  // The inverse weight is split into three 4-bit digits, and each digit's
  // product is the sum of two multiples of the length picked by its 2-bit
  // halves. Three times the length is formed in the read stage, so this
  // stage has only a multiplexer and one adder behind the late read data.
  assign read_select = s1_bank;
  assign length = s1_payload[29:16];
  assign multiple = {s1_triple, {1'b0, length, 1'b0}, {2'b00, length}, 16'd0};
  assign vtime_slice = !REWIND && s1_kind ? s1_payload[17:16] : read_word[45:44];
  assign read_tag = {read_word[55:46], read_word[31:0]};

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      digit_product[d] = {multiple[read_word[32+4*d+2 +: 2]], 2'b00} + 18'(multiple[read_word[32+4*d +: 2]]);
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clock)
  );

  // The other digits start at bit 4, so the low four bits of the first
  // digit's product never reach the cost and are not kept.
  always_ff @(posedge s2_clock) begin
    s2_kind <= s1_kind;
    s2_flow <= s1_flow;
    s2_slice <= vtime_slice;
    s2_vtime <= vtime[vtime_slice];
    s2_product_low <= digit_product[0][17:4];
    s2_product_middle <= digit_product[1];
    s2_product_high <= digit_product[2];
    if (forward_hit[1]) begin
      s2_last <= forward_tag[1];
    end else if (s1_forward_valid) begin
      s2_last <= s1_forward_tag;
    end else begin
      s2_last <= read_tag;
    end
  end

  // Second multiply stage
  assign product = 26'({s2_product_low, 4'd0}) + 26'({s2_product_middle, 4'd0}) + {s2_product_high, 8'd0};
  assign cost = product[25:8];
  assign vtime_cost = {s2_vtime, 8'd0} + 40'(product);

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_kind <= s2_kind;
    s3_flow <= s2_flow;
    s3_slice <= s2_slice;
    s3_last <= forward_hit[2] ? forward_tag[2] : s2_last;
    s3_select <= {forward_select == 5'd0, forward_select};
    s3_vtime <= s2_vtime;
  end

  // Tag stage
  // The select of the last tag is one-hot and registered: a tag register of
  // the operation just ahead on the flow, or the collected tag.
  always_comb begin
    last = s3_last & {42{s3_select[5]}};
    for (int j = 0; j < 5; j++) begin
      last = last | (writeback_tags[j] & {42{s3_select[j]}});
    end
  end

  // Era of V
  // V was captured two cycles before the tag stage, and the spine counts each
  // slice's era two cycles behind its copy of V, so the era is that of the
  // captured V.
  assign era = vtime_era[s3_slice];
  assign era_next = vtime_era_next[s3_slice];
  assign vtime_full = {era, s3_vtime};

  // Ahead and bound tests
  // Each test asks whether last minus a base lies in [0, 2^19). That holds
  // when the low 19 bits give no borrow and bits 31 to 19 are equal, or give
  // a borrow and bits 31 to 19 of last are one more. Only the 19-bit compare
  // is a carry chain. Inside that window last has wrapped past V's era only
  // if V lies in the upper half and last in the lower, which picks the era
  // that last must carry. The bound lies less than 2^18 above V and is only
  // used with ahead, so its test needs no era. A last tag at or past the
  // bound (and ahead of V) means a clamped finish tag in an enqueue lane and
  // a rewind that stays ahead of V in the rewind lane.
  assign last_high_less = last[31:19] - 13'd1;
  assign era_match = s3_vtime[31] && !last[31] ? last[41:32] == era_next : last[41:32] == era;
  assign ahead = era_match && (last[18:0] < s3_vtime[18:0] ? last_high_less == s3_vtime[31:19] : last[31:19] == s3_vtime[31:19]);
  assign past_bound = last[18:0] < s3_bound[18:0] ? last_high_less == s3_bound[31:19] : last[31:19] == s3_bound[31:19];

  // Tags ahead of V
  // Every tag that the lane computes lies less than 2^20 ahead of V, so its
  // era is V's or the next, as bit 31 shows.
  function automatic logic [41:0] extend(logic [31:0] tag, logic vtime_high, logic [9:0] base_era, logic [9:0] next_era);
    return {vtime_high && !tag[31] ? next_era : base_era, tag};
  endfunction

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
    s4_last <= new_last;
  end

  if (REWIND) begin : g_rewind
    logic        s1_mark;
    logic        s2_mark;
    logic        s3_mark;
    logic [29:0] s2_payload;
    logic [29:0] s3_payload;
    logic [29:0] s4_payload;

    always_ff @(posedge clk) begin
      s1_mark <= op_clamp;
    end

    always_ff @(posedge s2_clock) begin
      s2_mark <= s1_mark;
      s2_payload <= s1_payload;
    end

    // The bound is V + cost, so the rewind keeps its tag ahead of V.
    always_ff @(posedge s3_clock) begin
      s3_mark <= s2_mark;
      s3_payload <= s2_payload;
      s3_cost <= cost;
      s3_bound <= vtime_cost[39:8];
    end

    // Rewind, clamped notice and scrub
    always_comb begin
      if (s3_kind) begin
        new_last = ahead ? last : vtime_full;
      end else if (s3_mark) begin
        new_last = last;
      end else if (ahead && past_bound) begin
        new_last = extend(last[31:0] - 32'(s3_cost), s3_vtime[31], era, era_next);
      end else begin
        new_last = vtime_full;
      end
    end

    always_ff @(posedge s4_clock) begin
      s4_payload <= s3_payload;
    end

    // Only the last tag is written back, so the flow's inverse weight and
    // slice need not travel down the lane.
    assign writeback_word = {s4_last[41:32], 14'd0, s4_last[31:0]};
    assign writeback_tag_only = 1'b1;
    assign result_clamp = 1'b0;
    assign result_slice = 2'd0;
    assign result_notice = {s4_flow, s4_payload};
  end else begin : g_finish
    logic [13:0] span;
    logic        moved;
    logic [13:0] s2_span;
    logic [39:0] bound;
    logic [31:0] s3_vtime_cost;
    logic [31:0] s3_vtime_limit;
    logic        s3_over;
    logic        clamp;
    logic [31:0] sum;
    logic [41:0] finish;
    logic [1:0]  s4_slice;
    logic [11:0] s4_weight;
    logic        s4_clamp;

    // The span 15 * 2^G is the clamp limit plus one, decoded in the read data
    // stage so that no shifter sits in front of the sums below. G lies in
    // 4 to 14, so the span is kept from bit 4 up.
    // A flow write has no cost and is never clamped, so its new inverse weight
    // and tag reset ride in the span register and then in the cost register.
    // A flow write that moves the flow to another slice resets the tag too,
    // since a tag of the old slice means nothing against the new slice's V.
    // The word read holds the old slice, because no flow write to the flow
    // is in flight.
    assign span = 14'd15 << (width[vtime_slice] - 4'd4);
    assign moved = read_word[45:44] != s1_payload[17:16];

    always_ff @(posedge s2_clock) begin
      s2_span <= s1_kind ? {1'b0, s1_payload[15] || moved, s1_payload[29:18]} : span;
    end

    // The bound is V + span - cost. Scaled by 256 with 255 added, the floor
    // of the cost drops out of one sum.
    assign bound = {s2_vtime, 8'd0} + {14'd0, s2_span, 12'h0ff} - 40'(product);

    always_ff @(posedge s3_clock) begin
      s3_cost <= s2_kind ? 18'(s2_span[12:0]) : cost;
      s3_bound <= bound[39:8];
      s3_over <= 28'(product) >= {2'd0, s2_span, 12'd0};
      s3_vtime_cost <= vtime_cost[39:8];
      s3_vtime_limit <= s2_vtime + {14'd0, s2_span, 4'd0} - 32'd1;
    end

    // Finish tag
    assign clamp = s3_over || (ahead && past_bound);
    assign sum = last[31:0] + 32'(s3_cost);

    always_comb begin
      if (clamp) begin
        finish = extend(s3_vtime_limit, s3_vtime[31], era, era_next);
      end else if (ahead) begin
        finish = extend(sum, s3_vtime[31], era, era_next);
      end else begin
        finish = extend(s3_vtime_cost, s3_vtime[31], era, era_next);
      end
    end

    // Flow write
    // Bit 12 of the cost marks a tag reset or a move.
    always_comb begin
      if (!s3_kind) begin
        new_last = finish;
      end else if (s3_cost[12]) begin
        new_last = vtime_full;
      end else begin
        new_last = last;
      end
    end

    always_ff @(posedge s4_clock) begin
      s4_slice <= s3_slice;
      s4_weight <= s3_cost[11:0];
      s4_clamp <= !s3_kind && clamp;
    end

    // A packet writes back its last tag alone, a flow write the whole word.
    assign writeback_word = {s4_last[41:32], s4_slice, s4_weight, s4_last[31:0]};
    assign writeback_tag_only = !s4_kind;
    assign result_clamp = s4_clamp;
    assign result_slice = s4_slice;
    assign result_notice = '0;
  end

  // Stage state for the crossbar
  assign stage_valid = {s4_valid, s3_valid, s2_valid, s1_valid};
  assign stage_flow = {s4_flow, s3_flow, s2_flow, s1_flow};
  assign stage_flow_write = REWIND ? 4'd0 : stage_valid & {s4_kind, s3_kind, s2_kind, s1_kind};
  assign packets_in_flight = 3'(s1_valid && !s1_kind) + 3'(s2_valid && !s2_kind)
                           + 3'(s3_valid && !s3_kind) + 3'(s4_valid && !s4_kind);

  // Result
  assign result_valid = s4_valid && !s4_kind;
  assign result_rank = s4_last[19:0];

`ifndef SYNTHESIS
  // Checks
  // They start a cycle after a reset has been seen, because the state before
  // the first reset is random or unknown. The span register keeps bits 4 to
  // 17 alone, which holds for bucket widths of 4 to 14. A finish tag must lie
  // less than 2^20 ahead of V, or its era would be wrong.
  if (!REWIND) begin : g_check
    logic checking;

    check_arm u_check_arm (
      .clk      (clk),
      .rst_n    (rst_n),
      .checking (checking)
    );

    assert property (@(posedge clk) disable iff (!checking) s1_valid && !s1_kind |-> width[vtime_slice] >= 4'd4 && width[vtime_slice] <= 4'd14);
    assert property (@(posedge clk) disable iff (!checking) s3_valid && !s3_kind |-> g_finish.finish[31:0] - s3_vtime < 32'h0010_0000);
  end
`endif

endmodule

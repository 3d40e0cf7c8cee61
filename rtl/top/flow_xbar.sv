// Bank arbiter and forwarding network between the five lanes and the eight
// flow banks. Each bank grants one read a cycle: a drop notice or an urgent
// forced scrub of the rewind lane first, then the enqueue lanes in
// round-robin order, and any other scrub read only where no enqueue lane wants
// the bank. No read of a flow is granted while a flow write to it is between
// read and write-back, and every lane stage that has yet to see a younger
// write-back takes the tag from its tag register.
module flow_xbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [4:0]            request_valid,
  input  logic [4:0][9:0]       request_flow,
  input  logic                  request_yield,
  input  logic [3:0]            admit,
  output logic [4:0]            grant,
  input  logic [4:0][3:0]       stage_valid,
  input  logic [4:0][3:0]       stage_flow_write,
  input  logic [4:0][3:0][9:0]  stage_flow,
  input  logic [4:0][55:0]      writeback_word,
  input  logic [4:0]            writeback_tag_only,
  output logic [4:0][2:0]       forward_hit,
  output logic [4:0][2:0][41:0] forward_tag,
  output logic [4:0][4:0]       forward_select,
  output logic [4:0][41:0]      writeback_tags,
  input  logic [4:0][7:0]       read_select,
  output logic [4:0][63:0]      read_word,
  input  logic                  init_write,
  input  logic [6:0]            init_address,
  output logic [7:0]            bank_read_enable,
  output logic [7:0][6:0]       bank_read_address,
  output logic [7:0]            bank_write_enable,
  output logic [7:0][6:0]       bank_write_address,
  output logic [7:0][63:0]      bank_write_data,
  output logic [7:0]            bank_write_tag_only,
  input  logic [7:0][63:0]      bank_read_data
);

  localparam int REWIND_LANE = 4;

  logic [4:0]           blocked;
  logic [7:0][4:0]      wants;
  logic [7:0][4:0]      eligible;
  logic [7:0][4:0]      bank_grant;
  logic [7:0][1:0]      pointer;
  logic [7:0]           lane_granted;
  logic [7:0][1:0]      lane_winner;
  logic [3:0]           lane_eligible;
  logic [1:0]           candidate;
  logic [4:0]           writeback_valid;
  logic [4:0][9:0]      writeback_flow;
  logic [7:0][4:0]      writeback_match;
  logic [7:0][6:0]      lane_write_address;
  logic [7:0][55:0]     lane_write_data;
  logic [7:0]           lane_write_tag_only;
  logic [4:0][2:0][9:0] forward_flow;
  logic [4:0][2:0][4:0] forward_match;

  // Flow writes in flight
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      blocked[l] = 1'b0;
      for (int m = 0; m < 5; m++) begin
        for (int k = 0; k < 4; k++) begin
          if (stage_flow_write[m][k] && stage_flow[m][k] == request_flow[l]) begin
            blocked[l] = 1'b1;
          end
        end
      end
    end
  end

  // Requests by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 5; l++) begin
        wants[b][l] = request_valid[l] && request_flow[l][2:0] == 3'(b);
        eligible[b][l] = enable && wants[b][l] && !blocked[l];
        if (l != REWIND_LANE) begin
          eligible[b][l] = eligible[b][l] && admit[l];
        end
      end
    end
  end

  // Bank arbitration
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_grant[b] = '0;
      lane_granted[b] = 1'b0;
      lane_winner[b] = pointer[b];
      lane_eligible = eligible[b][3:0];
      for (int offset = 0; offset < 4; offset++) begin
        candidate = pointer[b] + 2'(offset);
        if (!lane_granted[b] && lane_eligible[candidate]) begin
          lane_granted[b] = 1'b1;
          lane_winner[b] = candidate;
        end
      end
      // A scrub that gives way goes only to a bank that no enqueue lane
      // wants, so the rewind lane's grant never waits for the enqueue lanes'
      // admission.
      if (eligible[b][REWIND_LANE] && (!request_yield || wants[b][3:0] == 4'd0)) begin
        bank_grant[b][REWIND_LANE] = 1'b1;
      end else if (lane_granted[b]) begin
        bank_grant[b][{1'b0, lane_winner[b]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_grant[b][3:0] != 4'd0) begin
          pointer[b] <= lane_winner[b] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < 8; b++) begin
      grant = grant | bank_grant[b];
    end
  end

  // Bank reads
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_enable[b] = bank_grant[b] != 5'd0;
      bank_read_address[b] = '0;
      for (int l = 0; l < 5; l++) begin
        bank_read_address[b] = bank_read_address[b] | (request_flow[l][9:3] & {7{bank_grant[b][l]}});
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      read_word[l] = '0;
      for (int b = 0; b < 8; b++) begin
        read_word[l] = read_word[l] | (bank_read_data[b] & {64{read_select[l][b]}});
      end
    end
  end

  // Write-backs
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      writeback_valid[l] = stage_valid[l][3];
      writeback_flow[l] = stage_flow[l][3];
      writeback_tags[l] = {writeback_word[l][55:46], writeback_word[l][31:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      writeback_match[b] = '0;
      lane_write_address[b] = '0;
      lane_write_data[b] = '0;
      lane_write_tag_only[b] = 1'b0;
      for (int l = 0; l < 5; l++) begin
        writeback_match[b][l] = writeback_valid[l] && writeback_flow[l][2:0] == 3'(b);
        lane_write_address[b] = lane_write_address[b] | (writeback_flow[l][9:3] & {7{writeback_match[b][l]}});
        lane_write_data[b] = lane_write_data[b] | (writeback_word[l] & {56{writeback_match[b][l]}});
        lane_write_tag_only[b] = lane_write_tag_only[b] || (writeback_tag_only[l] && writeback_match[b][l]);
      end
    end
  end

  // Bank writes
  // Flow initialization writes last tag 0, inverse weight 256 and slice
  // flow[1:0], which is the bank number's low two bits. Packets and the
  // rewind lane write the last tag alone (bits 55 to 46 and 31 to 0), under
  // the bank's write mask.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_enable[b] = init_write || writeback_match[b] != 5'd0;
      bank_write_address[b] = init_write ? init_address : lane_write_address[b];
      bank_write_data[b] = init_write ? {18'd0, 2'(b), 12'd256, 32'd0} : {8'd0, lane_write_data[b]};
      bank_write_tag_only[b] = !init_write && lane_write_tag_only[b];
    end
  end

  // Forwarding
  // A stage compares its flow with every tag register. The read stage looks
  // one stage further ahead, so the tag stage itself only selects.
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      forward_flow[l][0] = request_flow[l];
      forward_flow[l][1] = stage_flow[l][0];
      forward_flow[l][2] = stage_flow[l][1];
      for (int k = 0; k < 3; k++) begin
        forward_hit[l][k] = 1'b0;
        forward_tag[l][k] = '0;
        for (int j = 0; j < 5; j++) begin
          forward_match[l][k][j] = writeback_valid[j] && writeback_flow[j] == forward_flow[l][k];
          forward_hit[l][k] = forward_hit[l][k] || forward_match[l][k][j];
          forward_tag[l][k] = forward_tag[l][k] | (writeback_tags[j] & {42{forward_match[l][k][j]}});
        end
      end
      for (int j = 0; j < 5; j++) begin
        forward_select[l][j] = stage_valid[j][2] && stage_flow[j][2] == stage_flow[l][1];
      end
    end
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

  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!checking) $onehot0(bank_grant[b]));
    assert property (@(posedge clk) disable iff (!checking) $onehot0(writeback_match[b]));
    assert property (@(posedge clk) disable iff (!checking) init_write |-> writeback_match[b] == 5'd0);
  end

  for (genvar l = 0; l < 5; l++) begin : g_forward_check
    assert property (@(posedge clk) disable iff (!checking) stage_valid[l][1] |-> $onehot0(forward_select[l]));
  end
`endif

endmodule

// Top of the scheduler: the spine and four pifo_slice partitions. Descriptors
// are tagged in four enqueue lanes against the flow banks and handed to the
// slice of their flow, whose heads leave on the deq ports, while the rewind
// lane takes the slices' drop notices back off their flows' tags. Every slice
// port is driven from and captured in a register of the spine.
module iller_pifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq0_valid,
  output logic        enq0_ready,
  input  logic [63:0] enq0_desc,
  input  logic        enq1_valid,
  output logic        enq1_ready,
  input  logic [63:0] enq1_desc,
  input  logic        enq2_valid,
  output logic        enq2_ready,
  input  logic [63:0] enq2_desc,
  input  logic        enq3_valid,
  output logic        enq3_ready,
  input  logic [63:0] enq3_desc,

  output logic        deq0_valid,
  input  logic        deq0_ready,
  output logic [59:0] deq0_entry,
  output logic        deq1_valid,
  input  logic        deq1_ready,
  output logic [59:0] deq1_entry,
  output logic        deq2_valid,
  input  logic        deq2_ready,
  output logic [59:0] deq2_entry,
  output logic        deq3_valid,
  input  logic        deq3_ready,
  output logic [59:0] deq3_entry,

  output logic        drop_valid,
  output logic [9:0]  drop_flow,
  output logic [13:0] drop_length,
  output logic [15:0] drop_handle,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  localparam int REWIND_LANE = 4;

  // Resets and test controls
  logic core_rst_n;
  logic slice_rst_n;
  logic traffic_rst_n;
  logic test_enable;

  // Memory BIST
  logic             mbist_run;
  logic             mbist_run_sync;
  logic [9:0]       mbist_status;
  logic             bist_active;
  logic             bist_hold;
  logic             slice_run;
  logic             slice_bist_run;
  logic [3:0]       slice_bist_done;
  logic [3:0]       slice_bist_fail;
  logic [3:0]       slice_done;
  logic [3:0]       slice_fail;
  logic             mbist_write_enable;
  logic [6:0]       mbist_write_address;
  logic [63:0]      mbist_write_data;
  logic             mbist_read_enable;
  logic [6:0]       mbist_read_address;

  // Ports
  logic [3:0]       enq_valid;
  logic [3:0]       enq_ready;
  logic [3:0][63:0] enq_desc;
  logic [3:0]       deq_valid;
  logic [3:0]       deq_ready;
  logic [3:0][59:0] deq_entry;
  logic             ports_open;
  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_kind;
  logic [3:0][9:0]  head_flow;
  logic [3:0][29:0] head_payload;
  logic [3:0]       head_pop;
  logic [3:0]       head_packet;
  logic [3:0]       holds_slice_write;
  logic [3:0]       transfer_late;
  logic             writes_held;
  logic             lanes_hold;
  logic [3:0]       slice_write_pop;

  // Lanes
  logic [4:0]            op_valid;
  logic [4:0]            op_kind;
  logic [4:0][9:0]       op_flow;
  logic [4:0][29:0]      op_payload;
  logic [4:0]            op_clamp;
  logic [4:0]            op_taken;
  logic [4:0]            request_valid;
  logic [4:0][9:0]       request_flow;
  logic [4:0]            grant;
  logic [4:0][7:0]       read_select;
  logic [4:0][63:0]      read_word;
  logic [4:0][2:0]       forward_hit;
  logic [4:0][2:0][41:0] forward_tag;
  logic [4:0][4:0]       forward_select;
  logic [4:0][41:0]      writeback_tags;
  logic [4:0][3:0]       stage_valid;
  logic [4:0][3:0]       stage_flow_write;
  logic [4:0][3:0][9:0]  stage_flow;
  logic [4:0][55:0]      writeback_word;
  logic [4:0]            writeback_tag_only;
  logic [4:0][2:0]       packets_in_flight;
  logic [4:0]            result_valid;
  logic [4:0][19:0]      result_rank;
  logic [4:0]            result_clamp;
  logic [4:0][1:0]       result_slice;
  logic [4:0][39:0]      result_notice;
  logic [3:0]            admit;
  logic                  lanes_empty;
  logic                  crossbar_empty;

  // Flow banks
  logic             init_busy;
  logic             init_write;
  logic [6:0]       init_address;
  logic [7:0]       bank_read_enable;
  logic [7:0][6:0]  bank_read_address;
  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_address;
  logic [7:0][63:0] bank_write_data;
  logic [7:0]       bank_write_tag_only;
  logic [7:0][63:0] bank_read_data;

  // Slice ports
  logic [3:0]       slice_enq_valid;
  logic [3:0]       slice_enq_ready;
  logic [3:0][59:0] slice_enq_entry;
  logic [3:0]       slice_enq_clamp;
  logic [3:0]       slice_deq_valid;
  logic [3:0]       slice_deq_ready;
  logic [3:0][59:0] slice_deq_entry;
  logic [3:0]       slice_drop_valid;
  logic [3:0]       slice_drop_ready;
  logic [3:0][9:0]  slice_drop_flow;
  logic [3:0][13:0] slice_drop_length;
  logic [3:0][15:0] slice_drop_handle;
  logic [3:0]       slice_drop_clamp;
  logic [3:0]       slice_cfg_valid;
  logic [1:0]       slice_cfg_reg;
  logic [5:0]       slice_cfg_value;
  logic [3:0]       slice_cfg_ack;
  logic [3:0][3:0]  slice_cfg_width;
  logic [3:0][31:0] slice_vtime;
  logic [3:0][3:0]  width;
  logic [3:0][31:0] vtime;
  logic [3:0][9:0]  vtime_era;
  logic [3:0][9:0]  vtime_era_next;
  logic [3:0][1:0]  vtime_top;

  // Rewind requests
  logic             rewind_valid;
  logic             rewind_scrub;
  logic             rewind_yield;
  logic [9:0]       rewind_flow;
  logic [29:0]      rewind_payload;
  logic             rewind_clamp;

  // Reset
  // The synchronizer keeps its asynchronous clear. Every other clk flop uses
  // the synchronized reset synchronously, and the slices get it a cycle later.
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  // BIST hold
  // The traffic logic stays in reset from the first cycle of a BIST run until
  // the next core reset, because BIST overwrites the flow banks and the slices
  // stay closed after it. The hold register rises in the same cycle as the
  // sequencer's active.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_hold <= 1'b0;
    end else if (mbist_run_sync) begin
      bist_hold <= 1'b1;
    end
  end

  assign traffic_rst_n = core_rst_n && !bist_hold;
  assign test_enable = scan_en || test_mode;

  // Test access port and memory BIST
  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .async_in (mbist_run),
    .sync_out (mbist_run_sync)
  );

  mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (mbist_run_sync),
    .active     (bist_active),
    .slice_run  (slice_run),
    .slice_done (slice_done),
    .slice_fail (slice_fail),
    .bank_wen   (mbist_write_enable),
    .bank_waddr (mbist_write_address),
    .bank_wdata (mbist_write_data),
    .bank_ren   (mbist_read_enable),
    .bank_raddr (mbist_read_address),
    .bank_rdata (bank_read_data),
    .status     (mbist_status)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_bist_run <= 1'b0;
      slice_done <= '0;
      slice_fail <= '0;
    end else begin
      slice_bist_run <= slice_run;
      slice_done <= slice_bist_done;
      slice_fail <= slice_bist_fail;
    end
  end

  // Ingress ports
  assign enq_valid = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_desc = {enq3_desc, enq2_desc, enq1_desc, enq0_desc};
  assign enq0_ready = enq_ready[0];
  assign enq1_ready = enq_ready[1];
  assign enq2_ready = enq_ready[2];
  assign enq3_ready = enq_ready[3];

  for (genvar p = 0; p < 4; p++) begin : g_enq
    enq_port u_port (
      .clk               (clk),
      .rst_n             (traffic_rst_n),
      .test_enable       (test_enable),
      .open              (ports_open),
      .writes_held       (writes_held),
      .enq_valid         (enq_valid[p]),
      .enq_ready         (enq_ready[p]),
      .enq_desc          (enq_desc[p]),
      .head_pop          (head_pop[p]),
      .head_valid        (head_valid[p]),
      .head_kind         (head_kind[p]),
      .head_flow         (head_flow[p]),
      .head_payload      (head_payload[p]),
      .holds_slice_write (holds_slice_write[p]),
      .head_late         (transfer_late[p])
    );

    // Slice writes stay at the port head until cfg_decode has sent them.
    assign op_valid[p] = head_valid[p] && !head_kind[p][1] && !lanes_hold;
    assign op_kind[p] = head_kind[p][0];
    assign op_flow[p] = head_flow[p];
    assign op_payload[p] = head_payload[p];
    assign op_clamp[p] = 1'b0;
    assign head_pop[p] = op_taken[p] || slice_write_pop[p];
    assign head_packet[p] = head_valid[p] && head_kind[p] == 2'd0;
  end

  // Slice writes and bucket widths
  assign lanes_empty = stage_valid[3:0] == '0;
  assign writes_held = holds_slice_write != 4'd0;

  cfg_decode u_cfg_decode (
    .clk               (clk),
    .rst_n             (traffic_rst_n),
    .test_enable       (test_enable),
    .init_busy         (init_busy),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_flow         (head_flow),
    .holds_slice_write (holds_slice_write),
    .transfer_late     (transfer_late),
    .lanes_empty       (lanes_empty),
    .crossbar_empty    (crossbar_empty),
    .ports_open        (ports_open),
    .lanes_hold        (lanes_hold),
    .slice_write_pop   (slice_write_pop),
    .slice_cfg_valid   (slice_cfg_valid),
    .slice_cfg_reg     (slice_cfg_reg),
    .slice_cfg_value   (slice_cfg_value),
    .slice_cfg_ack     (slice_cfg_ack),
    .slice_cfg_width   (slice_cfg_width),
    .width             (width)
  );

  // Virtual time copies
  always_ff @(posedge clk) begin
    vtime <= slice_vtime;
  end

  // Eras
  // Each copy is extended by an era that counts its wraps. V moves less than
  // 2^19 a cycle, so a fall of bit 31 is one wrap. The era is counted from
  // bit 31 of the copy two cycles back, the age of the V that a tag stage
  // holds, so a lane needs no correction, and the vtime pins still end in
  // plain flops.
  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      vtime_era <= '0;
      vtime_top <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        vtime_top[s] <= {vtime_top[s][0], vtime[s][31]};
        if (vtime_top[s][1] && !vtime_top[s][0]) begin
          vtime_era[s] <= vtime_era[s] + 10'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_era
    assign vtime_era_next[s] = vtime_era[s] + 10'd1;
  end

  // Tag lanes
  assign op_valid[REWIND_LANE] = rewind_valid;
  assign op_kind[REWIND_LANE] = rewind_scrub;
  assign op_flow[REWIND_LANE] = rewind_flow;
  assign op_payload[REWIND_LANE] = rewind_payload;
  assign op_clamp[REWIND_LANE] = rewind_clamp;

  for (genvar l = 0; l < 5; l++) begin : g_lane
    tag_lane #(
      .REWIND (l == REWIND_LANE)
    ) u_lane (
      .clk                (clk),
      .rst_n              (traffic_rst_n),
      .test_enable        (test_enable),
      .op_valid           (op_valid[l]),
      .op_kind            (op_kind[l]),
      .op_flow            (op_flow[l]),
      .op_payload         (op_payload[l]),
      .op_clamp           (op_clamp[l]),
      .op_taken           (op_taken[l]),
      .request_valid      (request_valid[l]),
      .request_flow       (request_flow[l]),
      .grant              (grant[l]),
      .read_select        (read_select[l]),
      .read_word          (read_word[l]),
      .forward_hit        (forward_hit[l]),
      .forward_tag        (forward_tag[l]),
      .forward_select     (forward_select[l]),
      .writeback_tags     (writeback_tags),
      .vtime              (vtime),
      .vtime_era          (vtime_era),
      .vtime_era_next     (vtime_era_next),
      .width              (width),
      .stage_valid        (stage_valid[l]),
      .stage_flow_write   (stage_flow_write[l]),
      .stage_flow         (stage_flow[l]),
      .writeback_word     (writeback_word[l]),
      .writeback_tag_only (writeback_tag_only[l]),
      .packets_in_flight  (packets_in_flight[l]),
      .result_valid       (result_valid[l]),
      .result_rank        (result_rank[l]),
      .result_clamp       (result_clamp[l]),
      .result_slice       (result_slice[l]),
      .result_notice      (result_notice[l])
    );
  end

  // Flow banks
  flow_init u_flow_init (
    .clk           (clk),
    .rst_n         (traffic_rst_n),
    .busy          (init_busy),
    .write_enable  (init_write),
    .write_address (init_address)
  );

  flow_xbar u_flow_xbar (
    .clk                 (clk),
    .rst_n               (traffic_rst_n),
    .enable              (!init_busy),
    .request_valid       (request_valid),
    .request_flow        (request_flow),
    .request_yield       (rewind_yield),
    .admit               (admit),
    .grant               (grant),
    .stage_valid         (stage_valid),
    .stage_flow_write    (stage_flow_write),
    .stage_flow          (stage_flow),
    .writeback_word      (writeback_word),
    .writeback_tag_only  (writeback_tag_only),
    .forward_hit         (forward_hit),
    .forward_tag         (forward_tag),
    .forward_select      (forward_select),
    .writeback_tags      (writeback_tags),
    .read_select         (read_select),
    .read_word           (read_word),
    .init_write          (init_write),
    .init_address        (init_address),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .bank_write_tag_only (bank_write_tag_only),
    .bank_read_data      (bank_read_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    flow_bank u_bank (
      .clk                (clk),
      .bist_active        (bist_active),
      .write_enable       (bank_write_enable[b]),
      .write_address      (bank_write_address[b]),
      .write_data         (bank_write_data[b]),
      .write_tag_only     (bank_write_tag_only[b]),
      .read_enable        (bank_read_enable[b]),
      .read_address       (bank_read_address[b]),
      .bist_write_enable  (mbist_write_enable),
      .bist_write_address (mbist_write_address),
      .bist_write_data    (mbist_write_data),
      .bist_read_enable   (mbist_read_enable),
      .bist_read_address  (mbist_read_address),
      .read_data          (bank_read_data[b])
    );
  end

  // Slice crossbar
  slice_xbar u_slice_xbar (
    .clk               (clk),
    .rst_n             (traffic_rst_n),
    .test_enable       (test_enable),
    .head_packet       (head_packet),
    .head_flow         (head_flow),
    .head_payload      (head_payload),
    .packets_in_flight (packets_in_flight[3:0]),
    .admit             (admit),
    .tag_valid         (result_valid[3:0]),
    .tag_rank          (result_rank[3:0]),
    .tag_clamp         (result_clamp[3:0]),
    .tag_slice         (result_slice[3:0]),
    .empty             (crossbar_empty),
    .slice_enq_ready   (slice_enq_ready),
    .slice_enq_valid   (slice_enq_valid),
    .slice_enq_entry   (slice_enq_entry),
    .slice_enq_clamp   (slice_enq_clamp)
  );

  // Drop notices and scrubs
  drop_merge u_drop_merge (
    .clk               (clk),
    .rst_n             (traffic_rst_n),
    .test_enable       (test_enable),
    .scrub_enable      (!init_busy),
    .slice_drop_valid  (slice_drop_valid),
    .slice_drop_ready  (slice_drop_ready),
    .slice_drop_flow   (slice_drop_flow),
    .slice_drop_length (slice_drop_length),
    .slice_drop_handle (slice_drop_handle),
    .slice_drop_clamp  (slice_drop_clamp),
    .request_valid     (rewind_valid),
    .request_scrub     (rewind_scrub),
    .request_yield     (rewind_yield),
    .request_flow      (rewind_flow),
    .request_payload   (rewind_payload),
    .request_clamp     (rewind_clamp),
    .request_taken     (op_taken[REWIND_LANE]),
    .rewound_valid     (result_valid[REWIND_LANE]),
    .rewound_notice    (result_notice[REWIND_LANE]),
    .drop_valid        (drop_valid),
    .drop_flow         (drop_flow),
    .drop_length       (drop_length),
    .drop_handle       (drop_handle)
  );

  // Egress ports
  assign deq_ready = {deq3_ready, deq2_ready, deq1_ready, deq0_ready};
  assign deq0_valid = deq_valid[0];
  assign deq1_valid = deq_valid[1];
  assign deq2_valid = deq_valid[2];
  assign deq3_valid = deq_valid[3];
  assign deq0_entry = deq_entry[0];
  assign deq1_entry = deq_entry[1];
  assign deq2_entry = deq_entry[2];
  assign deq3_entry = deq_entry[3];

  for (genvar s = 0; s < 4; s++) begin : g_deq
    deq_port u_port (
      .clk             (clk),
      .rst_n           (traffic_rst_n),
      .test_enable     (test_enable),
      .slice_deq_ready (slice_deq_ready[s]),
      .slice_deq_valid (slice_deq_valid[s]),
      .slice_deq_entry (slice_deq_entry[s]),
      .deq_valid       (deq_valid[s]),
      .deq_entry       (deq_entry[s]),
      .deq_ready       (deq_ready[s])
    );
  end

  // Slices
  pifo_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enq_valid   (slice_enq_valid[0]),
    .enq_ready   (slice_enq_ready[0]),
    .enq_entry   (slice_enq_entry[0]),
    .enq_clamp   (slice_enq_clamp[0]),
    .deq_valid   (slice_deq_valid[0]),
    .deq_ready   (slice_deq_ready[0]),
    .deq_entry   (slice_deq_entry[0]),
    .drop_valid  (slice_drop_valid[0]),
    .drop_ready  (slice_drop_ready[0]),
    .drop_flow   (slice_drop_flow[0]),
    .drop_length (slice_drop_length[0]),
    .drop_handle (slice_drop_handle[0]),
    .drop_clamp  (slice_drop_clamp[0]),
    .cfg_valid   (slice_cfg_valid[0]),
    .cfg_reg     (slice_cfg_reg),
    .cfg_value   (slice_cfg_value),
    .cfg_ack     (slice_cfg_ack[0]),
    .cfg_accept  (),
    .cfg_width   (slice_cfg_width[0]),
    .vtime       (slice_vtime[0]),
    .bist_run    (slice_bist_run),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  pifo_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enq_valid   (slice_enq_valid[1]),
    .enq_ready   (slice_enq_ready[1]),
    .enq_entry   (slice_enq_entry[1]),
    .enq_clamp   (slice_enq_clamp[1]),
    .deq_valid   (slice_deq_valid[1]),
    .deq_ready   (slice_deq_ready[1]),
    .deq_entry   (slice_deq_entry[1]),
    .drop_valid  (slice_drop_valid[1]),
    .drop_ready  (slice_drop_ready[1]),
    .drop_flow   (slice_drop_flow[1]),
    .drop_length (slice_drop_length[1]),
    .drop_handle (slice_drop_handle[1]),
    .drop_clamp  (slice_drop_clamp[1]),
    .cfg_valid   (slice_cfg_valid[1]),
    .cfg_reg     (slice_cfg_reg),
    .cfg_value   (slice_cfg_value),
    .cfg_ack     (slice_cfg_ack[1]),
    .cfg_accept  (),
    .cfg_width   (slice_cfg_width[1]),
    .vtime       (slice_vtime[1]),
    .bist_run    (slice_bist_run),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pifo_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enq_valid   (slice_enq_valid[2]),
    .enq_ready   (slice_enq_ready[2]),
    .enq_entry   (slice_enq_entry[2]),
    .enq_clamp   (slice_enq_clamp[2]),
    .deq_valid   (slice_deq_valid[2]),
    .deq_ready   (slice_deq_ready[2]),
    .deq_entry   (slice_deq_entry[2]),
    .drop_valid  (slice_drop_valid[2]),
    .drop_ready  (slice_drop_ready[2]),
    .drop_flow   (slice_drop_flow[2]),
    .drop_length (slice_drop_length[2]),
    .drop_handle (slice_drop_handle[2]),
    .drop_clamp  (slice_drop_clamp[2]),
    .cfg_valid   (slice_cfg_valid[2]),
    .cfg_reg     (slice_cfg_reg),
    .cfg_value   (slice_cfg_value),
    .cfg_ack     (slice_cfg_ack[2]),
    .cfg_accept  (),
    .cfg_width   (slice_cfg_width[2]),
    .vtime       (slice_vtime[2]),
    .bist_run    (slice_bist_run),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pifo_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enq_valid   (slice_enq_valid[3]),
    .enq_ready   (slice_enq_ready[3]),
    .enq_entry   (slice_enq_entry[3]),
    .enq_clamp   (slice_enq_clamp[3]),
    .deq_valid   (slice_deq_valid[3]),
    .deq_ready   (slice_deq_ready[3]),
    .deq_entry   (slice_deq_entry[3]),
    .drop_valid  (slice_drop_valid[3]),
    .drop_ready  (slice_drop_ready[3]),
    .drop_flow   (slice_drop_flow[3]),
    .drop_length (slice_drop_length[3]),
    .drop_handle (slice_drop_handle[3]),
    .drop_clamp  (slice_drop_clamp[3]),
    .cfg_valid   (slice_cfg_valid[3]),
    .cfg_reg     (slice_cfg_reg),
    .cfg_value   (slice_cfg_value),
    .cfg_ack     (slice_cfg_ack[3]),
    .cfg_accept  (),
    .cfg_width   (slice_cfg_width[3]),
    .vtime       (slice_vtime[3]),
    .bist_run    (slice_bist_run),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Top chains are stitched after placement, so their outputs start tied low.
  assign scan_out[21:16] = '0;

endmodule

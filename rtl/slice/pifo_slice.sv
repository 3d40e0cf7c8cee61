// Scheduler slice, the hardened partition: sorted window in flops backed by sixteen buckets in four SRAMs
module pifo_slice
  import slice_pkg::*;
#(
  parameter int WINDOW_DEPTH = 28
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [59:0] enq_entry,
  input  logic        enq_clamp,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [59:0] deq_entry,

  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [9:0]  drop_flow,
  output logic [13:0] drop_length,
  output logic [15:0] drop_handle,
  output logic        drop_clamp,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_reg,
  input  logic [5:0]  cfg_value,
  output logic        cfg_ack,
  output logic        cfg_accept,
  output logic [3:0]  cfg_width,

  output logic [31:0] vtime,

  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Input registers
  logic       reset_n;
  logic       enq_valid_q;
  entry_t     enq_entry_q;
  logic       deq_ready_q;
  logic       drop_ready_q;
  logic       cfg_valid_q;
  logic [1:0] cfg_reg_q;
  logic [5:0] cfg_value_q;
  logic       bist_run_q;

  slice_in u_slice_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .enq_valid    (enq_valid),
    .enq_entry    (enq_entry),
    .enq_clamp    (enq_clamp),
    .deq_ready    (deq_ready),
    .drop_ready   (drop_ready),
    .cfg_valid    (cfg_valid),
    .cfg_reg      (cfg_reg),
    .cfg_value    (cfg_value),
    .bist_run     (bist_run),
    .reset_n      (reset_n),
    .enq_valid_q  (enq_valid_q),
    .enq_entry_q  (enq_entry_q),
    .deq_ready_q  (deq_ready_q),
    .drop_ready_q (drop_ready_q),
    .cfg_valid_q  (cfg_valid_q),
    .cfg_reg_q    (cfg_reg_q),
    .cfg_value_q  (cfg_value_q),
    .bist_run_q   (bist_run_q)
  );

  // Functional logic stands still from the run bit until the reset that follows BIST,
  // because BIST leaves the SRAMs holding its own patterns
  logic bist_active;
  logic bist_seen;
  logic halt;

  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_seen <= 1'b0;
    else if (bist_run_q)
      bist_seen <= 1'b1;
  end

  assign halt = bist_run_q || bist_active || bist_seen;

  // Window
  logic        insert_valid;
  entry_t      insert_entry;
  logic [3:0]  insert_bucket;
  logic        take;
  logic        head_valid;
  entry_t      head_entry;
  logic [3:0]  head_bucket;
  logic [59:0] port_entry;
  logic [5:0]  window_count;
  entry_t      last_entry;
  logic [3:0]  last_bucket;
  logic        spill_valid;
  logic        spill_is_new;

  window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear         (halt),
    .insert_valid  (insert_valid),
    .insert_entry  (insert_entry),
    .insert_bucket (insert_bucket),
    .take          (take),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .port_entry    (port_entry),
    .head_bucket   (head_bucket),
    .count         (window_count),
    .last_entry    (last_entry),
    .last_bucket   (last_bucket),
    .spill_valid   (spill_valid),
    .spill_is_new  (spill_is_new)
  );

  assign deq_valid = head_valid;
  assign deq_entry = port_entry;

  // Bucket controller
  logic [LANES-1:0]       ram_ce;
  logic [LANES-1:0]       ram_we;
  logic [LANES-1:0][7:0]  ram_addr;
  logic [LANES-1:0][63:0] ram_wdata;
  logic [LANES-1:0][63:0] ram_rdata;
  entry_t                 ram_entries [LANES];
  logic                   drop_push;
  logic [NOTICE_WIDTH-1:0] drop_notice;
  logic [3:0]             drop_count;

  for (genvar k = 0; k < LANES; k++) begin : gen_entries
    assign ram_entries[k] = ram_rdata[k][ENTRY_WIDTH-1:0];
  end

  bucket_ctrl #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_bucket_ctrl (
    .clk           (clk),
    .reset_n       (reset_n),
    .halt          (halt),
    .test_enable   (test_enable),
    .enq_valid     (enq_valid_q),
    .enq_entry     (enq_entry_q),
    .enq_ready     (enq_ready),
    .cfg_valid     (cfg_valid_q),
    .cfg_reg       (cfg_reg_q),
    .cfg_value     (cfg_value_q),
    .cfg_ack       (cfg_ack),
    .cfg_accept    (cfg_accept),
    .cfg_width     (cfg_width),
    .vtime_rank    (vtime[19:0]),
    .insert_valid  (insert_valid),
    .insert_entry  (insert_entry),
    .insert_bucket (insert_bucket),
    .take          (take),
    .head_valid    (head_valid),
    .head_bucket   (head_bucket),
    .window_count  (window_count),
    .last_entry    (last_entry),
    .last_bucket   (last_bucket),
    .spill_valid   (spill_valid),
    .spill_is_new  (spill_is_new),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_entries),
    .drop_push     (drop_push),
    .drop_notice   (drop_notice),
    .drop_count    (drop_count)
  );

  // SRAMs and their BIST engine
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  for (genvar k = 0; k < LANES; k++) begin : gen_ram
    bucket_ram u_bucket_ram (
      .clk         (clk),
      .bist_active (bist_active),
      .ce          (ram_ce[k]),
      .we          (ram_we[k]),
      .addr        (ram_addr[k]),
      .wdata       (ram_wdata[k]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (ram_rdata[k])
    );
  end

  slice_bist u_slice_bist (
    .clk         (clk),
    .rst_n       (reset_n),
    .bist_run    (bist_run_q),
    .bist_active (bist_active),
    .ram_ce      (bist_ce),
    .ram_we      (bist_we),
    .ram_addr    (bist_addr),
    .ram_wdata   (bist_wdata),
    .ram_rdata   (ram_rdata),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Dequeue and virtual time
  deq_out u_deq_out (
    .clk         (clk),
    .reset_n     (reset_n),
    .head_valid  (head_valid),
    .head_rank   (rank_of(head_entry)),
    .deq_ready_q (deq_ready_q),
    .take        (take),
    .vtime       (vtime)
  );

  // Drop notices
  drop_out u_drop_out (
    .clk          (clk),
    .reset_n      (reset_n),
    .halt         (halt),
    .test_enable  (test_enable),
    .push         (drop_push),
    .notice       (drop_notice),
    .drop_ready_q (drop_ready_q),
    .drop_valid   (drop_valid),
    .drop_flow    (drop_flow),
    .drop_length  (drop_length),
    .drop_handle  (drop_handle),
    .drop_clamp   (drop_clamp),
    .count        (drop_count)
  );

`ifndef SYNTHESIS
  // Checks wait for a reset to have acted, since a random start state means nothing
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && head_valid)
      assert (head_bucket == bucket_of(rank_of(head_entry), cfg_width))
        else $error("window head carries bucket %0d for rank %05h", head_bucket, rank_of(head_entry));
  end
`endif

endmodule

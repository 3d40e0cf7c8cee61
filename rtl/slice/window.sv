// Sorted window of the slice's smallest entries, held in flops.
// An insert compares the new rank with every entry at once and moves each entry by at most
// one place, and a dequeue of the head can happen in the same cycle. When an insert finds the
// window full without a dequeue, the largest of the window and the new entry is spilled, the
// new one on equal ranks, and the window flags which of the two it is. Entry 0 is the slice's
// dequeue register, with a copy that drives only the port, and every entry carries its bucket
// number beside it.
module window
  import slice_pkg::*;
#(
  parameter int WINDOW_DEPTH = 28
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        insert_valid,
  input  entry_t      insert_entry,
  input  logic [3:0]  insert_bucket,
  input  logic        take,
  output logic        head_valid,
  output entry_t      head_entry,
  output logic [59:0] port_entry,
  output logic [3:0]  head_bucket,
  output logic [5:0]  count,
  output entry_t      last_entry,
  output logic [3:0]  last_bucket,
  output logic        spill_valid,
  output logic        spill_is_new
);

  localparam int LAST = WINDOW_DEPTH - 1;

  entry_t                  entries [WINDOW_DEPTH];
  logic [3:0]              buckets [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] valid;

  // Entries that the new one sorts ahead of
  logic [WINDOW_DEPTH:0] ahead;
  rank_t                 insert_rank;

  assign insert_rank = rank_of(insert_entry);

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++)
      ahead[i] = !valid[i] || rank_less(insert_rank, rank_of(entries[i]));
    ahead[WINDOW_DEPTH] = 1'b1;
  end

  // Entry moves
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : gen_entry
    entry_t     previous;
    entry_t     following;
    logic [3:0] previous_bucket;
    logic [3:0] following_bucket;
    logic       previous_ahead;

    if (i == 0) begin : gen_first
      assign previous        = insert_entry;
      assign previous_bucket = insert_bucket;
      assign previous_ahead  = 1'b0;
    end else begin : gen_inner
      assign previous        = entries[i-1];
      assign previous_bucket = buckets[i-1];
      assign previous_ahead  = ahead[i-1];
    end

    if (i == LAST) begin : gen_last
      assign following        = entries[i];
      assign following_bucket = buckets[i];
    end else begin : gen_body
      assign following        = entries[i+1];
      assign following_bucket = buckets[i+1];
    end

    always_ff @(posedge clk) begin
      if (insert_valid && !take) begin
        if (ahead[i]) begin
          entries[i] <= previous_ahead ? previous : insert_entry;
          buckets[i] <= previous_ahead ? previous_bucket : insert_bucket;
        end
      end else if (insert_valid && take) begin
        if (!(i > 0 && ahead[i])) begin
          entries[i] <= ahead[i+1] ? insert_entry : following;
          buckets[i] <= ahead[i+1] ? insert_bucket : following_bucket;
        end
      end else if (take) begin
        entries[i] <= following;
        buckets[i] <= following_bucket;
      end
    end
  end

  // Port copy of the head, loaded exactly as entry 0, so that the compare fanout stays off the
  // output path
  always_ff @(posedge clk) begin
    if (insert_valid && !take) begin
      if (ahead[0])
        port_entry <= insert_entry[59:0];
    end else if (insert_valid && take) begin
      port_entry <= ahead[1] ? insert_entry[59:0] : entries[1][59:0];
    end else if (take) begin
      port_entry <= entries[1][59:0];
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      valid <= '0;
      count <= '0;
    end else if (insert_valid && !take) begin
      valid <= {valid[LAST-1:0], 1'b1};
      if (!valid[LAST])
        count <= count + 6'd1;
    end else if (take && !insert_valid) begin
      valid <= {1'b0, valid[LAST:1]};
      count <= count - 6'd1;
    end
  end

  assign head_valid = valid[0];
  assign head_entry  = entries[0];
  assign head_bucket = buckets[0];
  assign last_entry  = entries[LAST];
  assign last_bucket = buckets[LAST];

  // Spill of the largest
  assign spill_valid  = insert_valid && !take && valid[LAST];
  assign spill_is_new = !ahead[LAST];

`ifndef SYNTHESIS
  // Checks wait for a reset to have acted, since a random start state means nothing
  logic checking;

  check_arm u_check_arm (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking) begin
      for (int i = 1; i < WINDOW_DEPTH; i++)
        if (valid[i])
          assert (!rank_less(rank_of(entries[i]), rank_of(entries[i-1])))
            else $error("window out of order at entry %0d", i);
      assert (!(take && !valid[0]))
        else $error("window dequeue while empty");
      assert (!valid[0] || port_entry == entries[0][59:0])
        else $error("port copy of the head differs from entry 0");
    end
  end
`endif

endmodule

// Shared widths and functions of the slice
package slice_pkg;

  localparam int ENTRY_WIDTH  = 61;
  localparam int RANK_WIDTH   = 20;
  localparam int NOTICE_WIDTH = 41;
  localparam int BUCKETS      = 16;
  localparam int LANES        = 4;
  localparam int BUFFER_DEPTH = 8;
  localparam int DROP_DEPTH   = 8;
  localparam int REFILL_LIMIT = 4;

  // Entry inside the slice: clamp mark on top of the 60-bit port entry
  typedef logic [ENTRY_WIDTH-1:0] entry_t;
  typedef logic [RANK_WIDTH-1:0]  rank_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rank_t rank_of(entry_t entry);
    return entry[59:40];
  endfunction

  // Queued ranks lie within 2^19 of each other, so the sign of the difference orders them
  function automatic logic rank_less(rank_t a, rank_t b);
    rank_t difference;
    difference = a - b;
    return difference[RANK_WIDTH-1];
  endfunction

  function automatic logic [3:0] bucket_of(rank_t rank, logic [3:0] width);
    return 4'(rank >> width);
  endfunction

  // Drop notice: clamp mark, flow, length and handle
  function automatic logic [NOTICE_WIDTH-1:0] notice_of(entry_t entry);
    return {entry[60], entry[39:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage

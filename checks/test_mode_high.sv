// Holds the block's test_mode input high while the memory BIST runs
`timescale 1ns / 1ps

module test_mode_high;

  // From the run bit's arrival in clk until the bench clears it. Traffic
  // before and after the BIST keeps test_mode low, because test_mode high
  // opens every clock gate, and the bypass in the patched RTL, and either
  // fails the bench's traffic long before the BIST's own verdict.
  bit held;

  always @(iller_pifo.mbist_run_sync) begin
    if (iller_pifo.mbist_run_sync === 1'b1 && !held) begin
      force iller_pifo.test_mode = 1'b1;
      held = 1;
      #1 $display("TEST MODE HIGH %s at %0.1f ns", iller_pifo.test_mode === 1'b1 ? "applied" : "NOT APPLIED", $realtime);
    end else if (iller_pifo.mbist_run_sync !== 1'b1 && held) begin
      release iller_pifo.test_mode;
      held = 0;
      #1 $display("TEST MODE RELEASED at %0.1f ns, test_mode %b", $realtime, iller_pifo.test_mode);
    end
  end

endmodule

bind iller_pifo test_mode_high u_test_mode_high ();

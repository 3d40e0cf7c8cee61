// Stimulus generator of the iller_pifo testbench
package iller_pifo_tb_pkg;

  // Repeatable pseudo-random numbers, independent of the simulator's own generator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage

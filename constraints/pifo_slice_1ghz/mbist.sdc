# pifo_slice at 1 GHz, memory BIST mode

source constraints/grades/1ghz.sdc
source constraints/modes/pifo_slice_mbist.sdc

# pifo_slice at 1 GHz, scan shift mode

source constraints/grades/1ghz.sdc
source constraints/modes/pifo_slice_shift.sdc

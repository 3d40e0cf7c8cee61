# pifo_slice at 1 GHz, functional mode

source constraints/grades/1ghz.sdc
source constraints/modes/pifo_slice_func.sdc

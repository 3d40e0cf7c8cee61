# pifo_slice at 800 MHz, memory BIST mode

source constraints/grades/800mhz.sdc
source constraints/modes/pifo_slice_mbist.sdc

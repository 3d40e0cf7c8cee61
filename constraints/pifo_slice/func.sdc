# pifo_slice at 800 MHz, functional mode

source constraints/grades/800mhz.sdc
source constraints/modes/pifo_slice_func.sdc

# pifo_slice at 800 MHz, scan shift mode

source constraints/grades/800mhz.sdc
source constraints/modes/pifo_slice_shift.sdc

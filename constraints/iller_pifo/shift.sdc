# iller_pifo at 800 MHz, scan shift mode

source constraints/grades/800mhz.sdc
source constraints/modes/iller_pifo_shift.sdc

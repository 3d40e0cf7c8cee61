# iller_pifo at 800 MHz, functional mode

source constraints/grades/800mhz.sdc
source constraints/modes/iller_pifo_func.sdc

# iller_pifo at 800 MHz, memory BIST mode

source constraints/grades/800mhz.sdc
source constraints/modes/iller_pifo_mbist.sdc

# iller_pifo at 1 GHz, memory BIST mode

source constraints/grades/1ghz.sdc
source constraints/modes/iller_pifo_mbist.sdc

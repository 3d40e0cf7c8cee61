# iller_pifo at 1 GHz, scan shift mode

source constraints/grades/1ghz.sdc
source constraints/modes/iller_pifo_shift.sdc

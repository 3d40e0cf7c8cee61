# iller_pifo at 1 GHz, functional mode

source constraints/grades/1ghz.sdc
source constraints/modes/iller_pifo_func.sdc

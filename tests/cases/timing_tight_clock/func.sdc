# Functional constraints of the top with the core clock 150 ps shorter

source constraints/iller_pifo/func.sdc

create_clock -name clk -period 1100 [get_ports clk]

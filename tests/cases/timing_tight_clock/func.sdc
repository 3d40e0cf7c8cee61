# Functional constraints of the grade's top with the core clock 150 ps shorter

source constraints/$::env(LEVEL)/func.sdc

create_clock -name clk -period [expr {$clock_period - 150}] [get_ports clk]

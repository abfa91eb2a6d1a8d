# clock of the bad case, which holds no register-file registers
create_clock -name clk -period 833.3334 [get_ports clk]

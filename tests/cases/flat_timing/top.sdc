# clock and ports of the flat timing bad case
create_clock -name clk -period 833.3334 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

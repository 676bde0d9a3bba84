# Far too fast for the path through the slices, so setup fails
create_clock -name clk -period 30 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
# Above every hold path, so hold fails
set_clock_uncertainty -hold 200 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports {dout[*]}]

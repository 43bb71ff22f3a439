create_clock -name clk_core -period 7.6920 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.2300 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 3.1000 -clock [get_clocks {clk_core}] [get_ports {hsel}]
set_output_delay 2.7000 -clock [get_clocks {clk_core}] [get_ports {hreadyout}]
set_load -pin_load 0.0300 [get_ports {hreadyout}]

create_clock -name clk_core -period 7.6920 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 3.1000 -clock [get_clocks {clk_core}] [get_ports {tr_valid[0]}]

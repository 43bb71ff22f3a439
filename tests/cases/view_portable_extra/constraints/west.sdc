set_input_delay 3.1000 -clock [get_clocks {clk_core}] [get_ports {tr_valid[0]}]

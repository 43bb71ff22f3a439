set mode func
source /opt/signoff/sdc.tcl
create_clock -name clk_core -period 7.6920 [get_ports {clk_core}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.1000 [get_ports {tr_valid[0]}]

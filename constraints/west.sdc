# transition input and trigger flags
set at_core [at_mean_arrival clk_core]
set west_inputs [get_ports {tr_data[*] tr_valid[*]}]
set west_outputs [get_ports {tr_ready[*] trig_flag[*]}]

set_input_delay {*}$at_core -max 3.1 $west_inputs
set_input_delay {*}$at_core -min 0.0 $west_inputs
set_output_delay {*}$at_core -max 2.7 $west_outputs
set_output_delay {*}$at_core -min 0.0 $west_outputs

# record output
set at_core [at_mean_arrival clk_core]
set east_inputs [get_ports rec_ready]
set east_outputs [get_ports {rec_data[*] rec_valid rec_last}]

set_input_delay {*}$at_core -max 3.5 $east_inputs
set_input_delay {*}$at_core -min 0.0 $east_inputs
set_output_delay {*}$at_core -max 3.5 $east_outputs
set_output_delay {*}$at_core -min 0.0 $east_outputs

# TAP; tdo leaves on the falling edge of tck and is taken on the next rising one
set at_tap [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]

set_input_delay {*}$at_tap -max 25.0 $tap_inputs
set_input_delay {*}$at_tap -min 0.0 $tap_inputs
set_output_delay {*}$at_tap -max 20.0 $tap_outputs
set_output_delay {*}$at_tap -min 0.0 $tap_outputs

# The tester and the pad ring get a quarter of the core period at each scan port, 10 ns of the 25 MHz shift clock,
# and the block keeps the rest for the way between the pin and its chain's region. The chains pass these pins in
# the other modes too, where the same share of the period keeps them timed.
set at_core [at_mean_arrival clk_core]
set scan_budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$at_core -max $scan_budget $scan_inputs
set_input_delay {*}$at_core -min 0.0 $scan_inputs
set_output_delay {*}$at_core -max $scan_budget $scan_outputs
set_output_delay {*}$at_core -min 0.0 $scan_outputs

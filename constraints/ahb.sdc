# AHB-Lite slave, on clk_core in shift and capture like the rest of the fabric
if {$mode in {func bist}} {
    set at_fabric [at_mean_arrival hclk]
} else {
    set at_fabric [at_mean_arrival clk_core]
}
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay {*}$at_fabric -max 8.0 $ahb_inputs
set_input_delay {*}$at_fabric -min 0.0 $ahb_inputs
set_output_delay {*}$at_fabric -max 9.0 $ahb_outputs
set_output_delay {*}$at_fabric -min 0.0 $ahb_outputs

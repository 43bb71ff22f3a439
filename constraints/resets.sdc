# Resets assert asynchronously and release through two-flop synchronizers, or straight from the pin where test_mode
# bypasses those. The pin must reach its synchronizer, or the whole domain in the bypass, within one period of the
# domain's clock. Hold and removal from the pin are left to the synchronizer.
set core_period [get_property [get_clocks clk_core] period]
if {$mode in {func bist}} {
    set fabric_clock hclk
} else {
    set fabric_clock clk_core
}
set fabric_period [get_property [get_clocks $fabric_clock] period]
set tap_period [get_property [get_clocks tck] period]

set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
# bound on the asynchronous assertion of the core reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# release is timed at the synchronizer, and in the bypass the tester releases it with the clocks stopped
set_false_path -hold -from [get_ports rst_core_n]

set_input_delay 0.0 -clock $fabric_clock [get_ports hresetn]
# bound on the asynchronous assertion of the fabric reset
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
# release is timed at the synchronizer, and in the bypass the tester releases it with the clocks stopped
set_false_path -hold -from [get_ports hresetn]

set_input_delay 0.0 -clock tck [get_ports trst_n]
# bound on the TAP reset, which the TAP takes asynchronously
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
# the tester releases it with tck stopped
set_false_path -hold -from [get_ports trst_n]

# core clock, at speed in func and bist, at the tester's rate in shift and capture
if {$mode in {func bist}} {
    create_clock -name clk_core -period 7.692 [get_ports clk_core]
    set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
} else {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# fabric clock, replaced by clk_core through the test clock mux in shift and capture
if {$mode in {func bist}} {
    create_clock -name hclk -period 20.0 [get_ports hclk]
    set_clock_uncertainty -setup 0.6 [get_clocks hclk]
    set_clock_uncertainty -hold 0.05 [get_clocks hclk]
}

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

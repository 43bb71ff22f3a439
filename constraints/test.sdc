# scan enable is held by the tester: shifting in shift mode only
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# test_mode is the TAP's SCAN_MODE register, set before shift and capture and held through them. It selects the
# fabric clock and the reset synchronizer bypasses, so it is a constant in every mode.
set_case_analysis [expr {$mode in {shift capture}}] [get_pins {u_tap.test_mode*/Q}]

if {$mode in {func bist}} {
    # The timer still counts clk_core on the fabric registers behind the constant select, so the unused arc of the
    # test clock mux is cut as well.
    set_disable_timing -from A1 -to X [get_cells u_fabric_clock_mux.u_cell]
} else {
    # the tester holds hclk low in shift and capture
    set_case_analysis 0 [get_ports hclk]
}

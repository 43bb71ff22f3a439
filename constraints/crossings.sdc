# Every path between two clocks passes a two-flop synchronizer or a handshake whose data is held until the far side
# has taken the synchronized request. Each direction is bounded by the shorter of the two periods, so held data has
# settled before the request can load it, and has no hold check.
set crossings {{clk_core tck} {tck clk_core}}
if {$mode in {func bist}} {
    lappend crossings {clk_core hclk} {hclk clk_core}
}

foreach pair $crossings {
    lassign $pair from to
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    # clock crossing, bounded
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # clock crossing, no hold check
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

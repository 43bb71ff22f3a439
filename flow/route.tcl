source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(ROUTE_DIR)
set stage_input $::env(CTS_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# global routes, with Metal2 and Metal3 kept light for the detailed router; an overflow stops the stage here
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree was balanced on straight wires. Left to queue with the signals, a trunk that crosses a RAM row took a
# gap two or three times its length away and came 0.4 ns late, so every clock net is routed first and held near
# its own length.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
    lappend clock_nets [$net getName] [expr {$clock_detour * $span + $clock_slack_length}]
}
puts "route: [expr {[llength $clock_nets] / 2}] clock nets routed first"
hook route_clocks

global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
file mkdir $out/global
stage_reports $block $out/global

# Repairs on the global routes' parasitics, each followed by legal places and routes for what moved. The
# libraries allow edges of 2.5 ns, and a net that the new routes stretch that far costs 1.5 ns, so the repairs
# hold data edges to route_max_slew.
foreach mode $modes {
    set_mode $mode
    set_max_transition $route_max_slew [current_design]
}
set_mode func
# Global routes price the clock nets through crowded gcells and put some branches 0.8 ns late, which would buy
# thousands of needless hold buffers here. Hold is repaired on the extracted wires after detailed routing instead.
# A net that the new routes stretch can fail after the first round, so setup is repaired again while it misses.
proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -max -scene [$scene name]}]
}
for {set round 0} {$round < $route_repair_rounds && ($round == 0 || [worst_setup] < 0)} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# antenna diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
file mkdir $out/repaired
stage_reports $block $out/repaired

# Detailed routing starts only from timing that is nearly met.
if {[worst_setup] < $route_least_slack} {
    error "route: setup slack is [worst_setup] ns after the global route repairs"
}

detailed_route -output_drc $out/drc.rpt

# hold on the extracted wires, with the cells that it adds routed in place
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -min -scene [$scene name]}]
}
extract_for_timing $out/$::env(TOP).spef
file mkdir $out/detailed
stage_reports $block $out/detailed
if {[worst_hold] < $hold_slack_margin} {
    set area_before [design_cell_area $block]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_slack_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt
    puts [format "route: hold repair added %.0f um2" [expr {[design_cell_area $block] - $area_before}]]
    extract_for_timing $out/$::env(TOP).spef
}
check_antennas -report_file $out/antenna.rpt

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

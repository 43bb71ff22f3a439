source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(ROUTE_DIR)
set stage_input $::env(CTS_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# Global routes keep Metal2 and Metal3 a little light for the detailed router. At 0.65 and 0.5 the global router
# ran 3,800 gcell edges over the capacity left to it and sent nets of 0.6 pF round the RAM row gaps, which the
# repairs then chained with buffers, round after round.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set route_repair_rounds 3
set route_max_slew 0.8
# the libraries' 2.507 ns, less the 12% more capacitance that sign-off's slow corner puts on the extracted wires
set extracted_max_slew 2.2
# clock nets may run this much over their bounding box before other nets give way
set clock_detour 1.5
set clock_slack_length 50.0
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# Detailed routing starts only above this setup slack at global route, whose estimates read worse than the
# extracted wires; setup and hold are repaired again on the extracted wires.
set route_least_slack -0.6

# global routes; an overflow stops the stage here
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

# Repairs on the global routes' parasitics. The libraries allow edges of 2.5 ns, and a net that the new routes
# stretch that far costs 1.5 ns, so the repairs hold data edges to route_max_slew.
foreach mode $modes {
    set_mode $mode
    set_max_transition $route_max_slew [current_design]
}
set_mode func
proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -max -scene [$scene name]}]
}

# The clock cells stand FIRM since the tree stage, so the legalizer leaves them and each round routes again only
# what the repairs changed. Slew is repaired in the first round alone: repeated, it strung the reset tree into a
# chain of 80 buffers as each round's new routes stretched a few nets. Hold waits for the extracted wires after
# detailed routing, since these estimates would buy needless buffers.
for {set round 0} {$round < $route_repair_rounds && ($round == 0 || [worst_setup] < 0)} {incr round} {
    global_route -start_incremental
    if {$round == 0} {
        repair_design
    }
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
write_db $out/detailed.odb

# extraction, each via at the technology LEF's resistance as scenes.tcl sets it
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

# Slew, setup and hold on the extracted wires, which read better than the global routes' estimates, with the
# cells that the repairs add or resize routed in place, until all are met or the rounds run out. A few nets that
# detailed routing stretched reached 2.8 ns at sign-off's slow corner, over the libraries' 2.5. The global routes' tighter edge limit is
# left behind here: repaired on extracted wires, its 400 nets took a round whose routing ended with shorts.
foreach mode $modes {
    set_mode $mode
    set_max_transition $extracted_max_slew [current_design]
}
set_mode func
proc slew_misses {} {
    set misses 0
    foreach mode $::modes {
        set_mode $mode
        incr misses [sta::max_slew_violation_count]
    }
    set_mode func
    return $misses
}
for {set round 0} {$round < $route_repair_rounds && ([slew_misses] || [worst_setup] < 0 \
    || [worst_hold] < $hold_slack_margin)} {incr round} {
    set area_before [design_cell_area $block]
    global_route -start_incremental
    if {[slew_misses]} {
        repair_design
    }
    if {[worst_setup] < 0} {
        repair_timing -setup
    }
    if {[worst_hold] < $hold_slack_margin} {
        repair_timing -hold -hold_margin $hold_slack_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt
    puts [format "route: extracted repair round %d added %.0f um2" $round [expr {[design_cell_area $block] - $area_before}]]
    extract_for_timing $out/$::env(TOP).spef
}
puts [format "route: extracted setup %.3f ns, hold %.3f ns, %d slew misses" [worst_setup] [worst_hold] [slew_misses]]
check_antennas -report_file $out/antenna.rpt

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

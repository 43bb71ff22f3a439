source flow/settings.tcl
source flow/reports.tcl
source flow/ram_clocks.tcl
set out $::env(ECO_DIR)
set stage_input $::env(ROUTE_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -$side -scene [$scene name]}]
}
proc slew_misses {} {
    set misses 0
    foreach mode $::modes {
        set_mode $mode
        incr misses [sta::max_slew_violation_count]
    }
    set_mode func
    return $misses
}

# The route stage times every scene on the one extraction, while sign-off puts 12% more capacitance on the wires
# at the slow corner, so a path or a net that the stage reads as met can miss at sign-off. Slew and setup are
# repaired here on the extraction scaled as sign-off scales it at slow, and hold on the extraction as it is.
proc read_extraction {spef corner} {
    set scaled [file rootname $spef]_$corner.spef
    exec $::env(PYTHON) scripts/spef_scale.py $spef $scaled [dict get $::handoff_rc $corner]
    read_spef $scaled
}
read_extraction $::env(ROUTE_DIR)/$::env(TOP).spef slow
puts [format "eco: before, on the slow extraction, setup %.3f ns, %d slew misses" [worst max] [slew_misses]]

# The repairs only resize cells, so every wire stays where it is and only the resized cells' pins are routed again.
# Inserted buffers cost their nets the extracted wires, and on the estimates that replace them the reset tree
# read 1.7 ns worse.
set eco_max_slew 2.4
set eco_setup_margin 0.05
set eco_strongest_buffer sg13g2_buf_16
foreach mode $modes {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
}
set_mode func

# slew: the driving buffer of each net over the limit takes the strongest size
set area_before [design_cell_area $block]
proc slew_drivers {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set drivers {}
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
            if {[get_property $pin direction] eq "output"} {
                lappend drivers [get_property [get_property $pin instance] full_name]
            }
        }
    }
    close $file
    lsort -unique $drivers
}
foreach name [slew_drivers $out/slew_before.txt] {
    set master [get_property [get_cells $name] ref_name]
    if {![string match sg13g2_buf_* $master]} {
        error "eco: $name ($master) drives a net over the slew limit and is no buffer"
    }
    puts "eco: $name $master to $eco_strongest_buffer"
    replace_cell $name $eco_strongest_buffer
}

# A net that a RAM row sends round its end, 3 mm and more, keeps its slew over the limit behind the strongest
# driver. It gets a buffer of that size halfway along its routed wire (eco/detour_points.py), so that each half
# carries half the wire; the buffer stands beside the row's end, where the wire runs.
global_route -start_incremental
set detoured {}
foreach name [slew_drivers $out/slew_resized.txt] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} {
            lappend detoured [get_full_name [get_nets -of_objects $pin]]
        }
    }
}
if {[llength $detoured]} {
    set odb_names [lmap name $detoured {[sta::sta_to_db_net [get_nets $name]] getName}]
    exec $::env(PYTHON) eco/detour_points.py $::env(ROUTE_DIR)/$::env(TOP).def $out/detour_points.txt {*}$odb_names
    set file [open $out/detour_points.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line net length x y
        insert_buffer -buffer_cell $eco_strongest_buffer -net [get_nets [string map {\\ {}} $net]] \
            -location [list $x $y] -buffer_name detour -net_name detour
        puts [format "eco: %s, %.0f um of wire, buffered halfway at (%.1f, %.1f)" $net $length $x $y]
    }
    close $file
}
if {[worst max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_pin_swap
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_extraction $out/$::env(TOP).spef slow
puts [format "eco: after, on the slow extraction, setup %.3f ns, %d slew misses" [worst max] [slew_misses]]
report_check_types -max_slew -violators > $out/slew_after.txt
if {[worst max] < 0 || [slew_misses]} {
    error "eco: setup or slew still missed on the slow extraction ($out/slew_after.txt)"
}

# hold on the extraction as it is, repaired where it falls under the flow's margin
read_spef $out/$::env(TOP).spef
if {[worst min] < $hold_slack_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_slack_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$::env(TOP).spef
    read_spef $out/$::env(TOP).spef
}
check_antennas -report_file $out/antenna.rpt
puts [format "eco: %.0f um2 added" [expr {[design_cell_area $block] - $area_before}]]
puts [format "eco: after, on the extraction, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

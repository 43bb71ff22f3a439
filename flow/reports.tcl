proc design_cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr area [$master getArea]
    }
    set dbu [$block getDefUnits]
    expr {$area / double($dbu * $dbu)}
}

# slack by scene, worst paths by mode, limits, clock arrivals and area
proc stage_reports {block out} {
    set summary [open $out/summary.tsv w]
    puts $summary "scene\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
    foreach scene [get_scenes] {
        set name [$scene name]
        puts $summary [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [worst_slack -max -scene $name] \
            [total_negative_slack -max -scene $name] [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    puts $summary [format "cell_area_um2\t%.0f" [design_cell_area $block]]
    close $summary

    foreach mode $::modes {
        report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $out/setup_$mode.txt
        report_checks -path_delay min -scenes [list ${mode}_slow ${mode}_fast] -group_path_count 5 -fields {slew cap fanout} \
            -digits 3 > $out/hold_$mode.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    set channel [open $out/clock_latency.txt w]
    foreach scene [get_scenes] {
        puts $channel "scene [$scene name]"
        with_output_to_variable text {report_clock_latency -scenes [$scene name] -digits 3}
        puts $channel $text
    }
    close $channel
    report_design_area > $out/area.txt
}

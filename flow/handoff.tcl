source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set final $::env(FINAL_DIR)
set ::clock_tree_built 1

if {$corner eq "views"} {
    # abstract and constraints by mode, from the multi-mode session
    set stage_input $final/$top.odb
    source [file join [file dirname [info script]] scenes.tcl]
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    foreach mode $modes {
        write_sdc -mode $mode $out/${top}_$mode.sdc
    }
} else {
    # A timing view is written in a session of its own corner, so that no other corner's delays reach it, and
    # from constraints without the driving cells, whose delay the parent adds itself.
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $final/$top.odb
    source $platform/setRC.tcl
    read_sdc $out/constraints/func.sdc
    exec $::env(PYTHON) scripts/spef_scale.py $final/$top.spef $out/${top}_$corner.spef [dict get $handoff_rc $corner]
    read_spef $out/${top}_$corner.spef
    report_checks -path_delay min_max -group_path_count 1 -digits 3 > $out/${top}_$corner.paths.txt
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}

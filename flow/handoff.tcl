source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set top $::env(TOP)
set final $::env(FINAL_DIR)
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1

if {$step eq "parasitics"} {
    # This step runs in OpenROAD itself, from the DEF, as sign-off extracts. The place-and-route tool's own
    # extraction read hold on the worst slow-corner path 20 ps apart from sign-off's.
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $final/$top.def
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/$top.spef
    dict for {corner factor} $handoff_rc {
        exec $::env(PYTHON) scripts/spef_scale.py $work/$top.spef $out/${top}_$corner.spef $factor
    }

} elseif {$step eq "abstract"} {
    read_db $final/$top.odb
    write_abstract_lef -bloat_occupied_layers $out/$top.lef

} elseif {$step eq "constraints"} {
    # A port budget counts from the register nearest the mean clock arrival at every scene there is, so the
    # scenes stand on the extracted wires of all three corners before the constraints are read.
    set mode $::env(HANDOFF_MODE)
    foreach lib [concat $slow_libs $fast_libs $typical_libs] {
        read_liberty $lib
    }
    read_db $final/$top.odb
    set_mode $mode
    dict for {corner factor} $handoff_rc {
        read_spef -name $corner $out/${top}_$corner.spef
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    }
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $work/${top}_$mode.sdc

    # The writer names the library of each driving cell, which a session of another corner lacks.
    set file [open $work/${top}_$mode.sdc]
    set text [read $file]
    close $file
    set file [open $out/${top}_$mode.sdc w]
    puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $file

} elseif {$step eq "model"} {
    # A timing view is written in a session of its own corner, so that no other corner's delays reach it, and
    # from constraints without the driving cells, whose delay the parent adds itself.
    set corner $::env(HANDOFF_CORNER)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $final/$top.odb
    read_sdc $work/constraints/func.sdc
    read_spef $out/${top}_$corner.spef
    report_checks -path_delay min_max -group_path_count 1 -digits 3 > $work/${top}_$corner.paths.txt
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

} else {
    error "handoff: no step $step"
}

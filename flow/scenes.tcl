# the slow libraries are read last, so that they time the constraints as they are read
foreach lib [concat $fast_libs $slow_libs] {
    read_liberty $lib
}
read_db $stage_input
source $platform/setRC.tcl
hook scenes

# The platform's RC script gives every via a tenth of the resistance that the technology LEF states and sign-off
# extracts with. On the tree's upper nets that hid 0.4 ns of skew, so the LEF's values are put back.
proc lef_cut_resistance {lef} {
    set file [open $lef]
    set cuts {}
    set layer ""
    set cut 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            lappend cuts $layer $ohms
        }
    }
    close $file
    if {![llength $cuts]} {
        error "scenes: no via resistance in $lef"
    }
    return $cuts
}
foreach {layer ohms} [lef_cut_resistance [lindex $lefs 0]] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_dont_use $dont_use

# Port budgets behind a tree are taken from arrivals in every scene there is, so the constraints are read before
# the scenes are made.
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
# Sign-off holds the scan enable at 1 in the shift mode, and the repairs then take its buffer tree for a constant
# and leave its slew alone (3.0 ns at the first sign-off). The flow's shift mode lets it switch, as the tester does.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_mode func

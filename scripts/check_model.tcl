source flow/settings.tcl
set corner $::env(VIEW_CORNER)

# the flat block on its parasitics, or the timing model alone in a wrapper with the same ports
if {$::env(VIEW_SIDE) eq "flat"} {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(TOP)
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(TOP)_wrapper
    read_sdc $::env(VIEW_SDC)
}
set_operating_conditions -analysis_type on_chip_variation

# An input that reaches no endpoint has no slack, although the timer gives it the negative input delay.
set table [open $::env(VIEW_TABLE) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    if {[get_property $port direction] eq "input" && ![llength [get_fanout -from $port -flat -endpoints_only]]} {
        set slacks {none none}
    }
    puts $table [join [concat [get_full_name $port] [get_property $port direction] $slacks] \t]
}
close $table
puts "check_model: [llength [all_inputs]] inputs and [llength [all_outputs]] outputs timed"

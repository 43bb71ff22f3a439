source flow/settings.tcl
set corner $::env(VIEW_CORNER)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)

puts "check_sdc: reading"
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
puts "check_sdc: read"

# as sign-off times: on-chip variation with the constraints' derates, and recovery, removal and gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
puts [format "check_sdc: setup %.6f" [worst_slack -max]]
puts [format "check_sdc: hold %.6f" [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

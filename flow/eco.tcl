source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(ECO_DIR)
set stage_input $::env(ROUTE_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]
read_spef $::env(ROUTE_DIR)/$::env(TOP).spef

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -$side -scene [$scene name]}]
}
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

# the last misses on the extracted wires, repaired in place and routed around what stands
set area_before [design_cell_area $block]
global_route -start_incremental
if {[worst max] < 0} {
    repair_timing -setup
}
if {[worst min] < $hold_slack_margin} {
    repair_timing -hold -hold_margin $hold_slack_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
puts [format "eco: %.0f um2 added" [expr {[design_cell_area $block] - $area_before}]]

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_spef $out/$::env(TOP).spef
puts [format "eco: after, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

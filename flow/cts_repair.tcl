source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
source [file join [file dirname [info script]] reports.tcl]
set out $::env(CTS_DIR)
set stage_input $out/tree.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# hold in every mode at both corners, then setup
estimate_parasitics -placement
repair_design
set area_before [design_cell_area $block]
repair_timing -hold -hold_margin $hold_slack_margin
set hold_area [expr {[design_cell_area $block] - $area_before}]
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv
puts [format "hold repair: %.0f um2, %.2f%% of the cell area" $hold_area [expr {100 * $hold_area / [design_cell_area $block]}]]

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(FINAL_DIR)
set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# filler cells in every gap of the rows, on the supply nets
filler_placement $fill_cells
global_connect
check_placement

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells $fill_cells $out/$::env(TOP).v

# final figures on the extracted wires
check_antennas -report_file $out/antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_spef $out/$::env(TOP).spef
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

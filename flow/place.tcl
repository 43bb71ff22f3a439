source [file join [file dirname [info script]] settings.tcl]
set out $::env(PLACE_DIR)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# the resets and the scan enable wait for trees of their own, built once their loads are placed
source [file join [file dirname [info script]] fanout_trees.tcl]
set block [ord::get_db_block]
set tree_nets [tree_nets $block]
foreach net $tree_nets {
    $net setDoNotTouch 1
}
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_chains.tcl]

# fanout trees
set tree_count 0
set tree_master [[ord::get_db] findMaster $tree_buffer]
foreach net $tree_nets {
    $net setDoNotTouch 0
    build_tree $block $net [tree_loads $net] $tree_leaf_loads $tree_master tree_[$net getName]
}
puts "trees: $tree_count buffers on [llength $tree_nets] nets"

# electrical and setup repair on ideal clocks, ahead of the clock tree
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -pre_placement
repair_timing -setup
detailed_placement
check_placement

# slow corner, ideal clocks, with the constraints' uncertainty and derates
estimate_parasitics -placement
report_design_area > $out/area.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $out/setup_ends.txt
report_worst_slack -max -digits 3 > $out/summary.txt
report_tns -digits 3 >> $out/summary.txt
report_worst_slack -min -digits 3 >> $out/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
hook place

write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

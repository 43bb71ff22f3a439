source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(CTS_DIR)
set stage_input $::env(PLACE_DIR)/$::env(TOP).odb
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# tree for every clock, with the test clock mux, clock gates and lockup latches inside it
detach_ram_clocks $block
set cts_options [list -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer]
hook cts
clock_tree_synthesis {*}$cts_options
report_cts -out_file $out/cts.txt

# RAM clock pins ahead of the tree
estimate_parasitics -placement
feed_ram_clocks $block func_slow $ram_clock_trials
detailed_placement
check_placement

# The port budgets follow the tree. Reading the constraints again here would take their arrivals in all eight
# scenes, so the repairs run in a session of their own that reads them before it makes the scenes.
write_db $out/tree.odb

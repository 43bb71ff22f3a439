source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ram_clocks.tcl]
set out $::env(CTS_DIR)
set stage_input $::env(PLACE_DIR)/$::env(TOP).odb
source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# a buffer at each port, so that the chip sees one cell's pin and drive there
buffer_ports -inputs -outputs
detailed_placement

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

# The tree is held as built. Later repairs otherwise moved its root buffer beside the clock pin, as a buffer of an
# input, and every sink came 1 ns later.
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        incr held
    }
    $net setDoNotTouch 1
}
puts "cts: $held clock cells held"

# The port budgets follow the tree. Reading the constraints again here would take their arrivals in all eight
# scenes, so the repairs run in a session of their own that reads them before it makes the scenes.
write_db $out/tree.odb

source flow/settings.tcl
source flow/scan_swap.tcl
set out $::env(FLOORPLAN_DIR)

foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# synthesis leaves its buffer trees for layout to build again
remove_buffers

# cell area, with each flop counted as its scan twin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_master [[ord::get_db] findMaster $scan_flop]
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + [$master getArea]}]
    } else {
        set cell_area [expr {$cell_area + [$master getArea]}]
    }
}
set scan_extra [expr {[$scan_master getArea] * [llength [scan_candidates $block]]}]
foreach inst [scan_candidates $block] {
    set scan_extra [expr {$scan_extra - [[$inst getMaster] getArea]}]
}
set cell_area [expr {($cell_area + $scan_extra) / double($dbu * $dbu)}]
set ram_area [expr {$ram_area / double($dbu * $dbu)}]

# The outline is the one frozen with the RTL, which the flow sized from the cell area of release 1.0. It is kept,
# so that the pins, the RAM places and the grid stay where the chip expects them.
set core_width 3953.76
set core_height 1976.94
puts [format "outline: cells %.0f um2, RAMs %.0f um2, core %.2f x %.2f um at %.1f%% utilization" $cell_area $ram_area \
    $core_width $core_height [expr {100.0 * ($cell_area + $ram_area) / ($core_width * $core_height)}]]

# the supply bars run in the north and south margins
set edge_margin [expr {$bar_inset + 2 * $bar_width + $bar_gap + $bar_clearance}]
set edge_margin [expr {$row_height * ceil($edge_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $core_side_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_side_margin $edge_margin [expr {$core_side_margin + $core_width}] [expr {$edge_margin + $core_height}]]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops ahead of the grid
set swapped [swap_to_scan $block $scan_master [$block findNet scan_en]]
puts "scan: $swapped flops swapped to $scan_flop"

source flow/rams.tcl
source flow/pins.tcl
source flow/grid.tcl

report_design_area
write_def $out/$::env(TOP).def
write_db $out/$::env(TOP).odb

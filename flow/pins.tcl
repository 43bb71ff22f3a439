# Pins by edge: each lane's transition input and trigger flags in its own band of the west edge, the record output
# at mid height on the east edge, clock and reset in line with a gap of the south RAM row, the AHB and TAP below
# the merge column, and each scan chain's ends beside its region, chains 0 to 7 north and 8 to 15 south.
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set track_x $site_width
set track_y [expr {$row_height / 9}]

proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDefUnits]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

proc bus_width {block name} {
    set width 0
    while {[$block findBTerm [format {%s[%d]} $name $width]] ne "NULL"} {
        incr width
    }
    return $width
}

# west: lane bands split at the middle of each RAM row and at mid height
set row_a_mid [expr {([lindex [box_um [dict get $tables 0 0]] 1] + [lindex [box_um [dict get $tables 1 0]] 3]) / 2}]
set row_b_mid [expr {([lindex [box_um [dict get $tables 2 0]] 1] + [lindex [box_um [dict get $tables 3 0]] 3]) / 2}]
set core_mid [expr {$core_y + $core_h / 2}]
set bands [list [list $row_a_mid [expr {$core_y + $core_h}]] [list $core_mid $row_a_mid] \
    [list $row_b_mid $core_mid] [list $core_y $row_b_mid]]
set npred [expr {[bus_width $block trig_flag] / 4}]
set targets {west {} east {} south {} north {}}
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {($lane + 1) * $npred - 1}]} {$bit >= $lane * $npred} {incr bit -1} {
        lappend names [format {trig_flag[%d]} $bit]
    }
    lappend names [format {tr_ready[%d]} $lane] [format {tr_valid[%d]} $lane]
    for {set bit [expr {128 * $lane + 127}]} {$bit >= 128 * $lane} {incr bit -1} {
        lappend names [format {tr_data[%d]} $bit]
    }
    lassign [lindex $bands $lane] low high
    set pitch [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        dict lappend targets west $name [expr {$high - ($index + 0.5) * $pitch}]
        incr index
    }
}

# east: record output around mid height
set names [list rec_ready rec_valid rec_last]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend names [format {rec_data[%d]} $bit]
}
set pitch [expr {10 * $track_y}]
set index 0
foreach name $names {
    dict lappend targets east $name [expr {$core_mid + ([llength $names] / 2.0 - $index) * $pitch}]
    incr index
}

# south: clock, reset and scan enable in the row-B gap nearest the middle
set gaps {}
for {set i 0} {$i < 2} {incr i} {
    lappend gaps [expr {([lindex [box_um [dict get $tables 3 $i]] 2] + [lindex [box_um [dict get $tables 3 [expr {$i + 1}]]] 0]) / 2}]
}
set clock_x [lindex $gaps 0]
foreach gap $gaps {
    if {abs($gap - $die_w / 2) < abs($clock_x - $die_w / 2)} {
        set clock_x $gap
    }
}
dict lappend targets south scan_en [expr {$clock_x - 4 * $track_x}] clk_core $clock_x rst_core_n [expr {$clock_x + 4 * $track_x}]

# south: AHB and TAP spread below the merge column
set names {hclk hresetn hsel hwrite hready}
foreach {bus} {htrans hsize haddr hwdata} {
    for {set bit 0} {$bit < [bus_width $block $bus]} {incr bit} {
        lappend names [format {%s[%d]} $bus $bit]
    }
}
lappend names hreadyout hresp
for {set bit 0} {$bit < 32} {incr bit} {
    lappend names [format {hrdata[%d]} $bit]
}
lappend names tck tms tdi tdo trst_n
set merge_west [expr {[lindex [box_um [dict get $tables 3 2]] 2] + $ram_halo}]
set merge_east [expr {[lindex [box_um [dict get $records 5]] 0] - $ram_halo}]
set pitch [expr {($merge_east - $merge_west) / [llength $names]}]
set index 0
foreach name $names {
    dict lappend targets south $name [expr {$merge_west + ($index + 0.5) * $pitch}]
    incr index
}

# scan chain ends: chain c lies in column c mod 8, in the north half for c under 8
set column_w [expr {$core_w / 8}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set edge [expr {$chain < 8 ? "north" : "south"}]
    set center [expr {$core_x + ($chain % 8 + 0.5) * $column_w}]
    dict lappend targets $edge [format {scan_in[%d]} $chain] [expr {$center - 2 * $track_x}]
    dict lappend targets $edge [format {scan_out[%d]} $chain] [expr {$center + 2 * $track_x}]
}

# on tracks, in order along each edge, at least the least pitch apart
proc legal_tracks {pins track low high step} {
    set sorted [lsort -real -stride 2 -index 1 $pins]
    set first [expr {int(ceil($low / $track))}]
    set last [expr {int(floor($high / $track))}]
    set slots {}
    set previous [expr {$first - $step}]
    foreach {name target} $sorted {
        set slot [expr {max(round($target / $track), $previous + $step)}]
        lappend slots $slot
        set previous $slot
    }
    set next [expr {$last + $step}]
    for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
        set slot [expr {min([lindex $slots $i], $next - $step)}]
        lset slots $i $slot
        set next $slot
    }
    if {[lindex $slots 0] < $first} {
        error "pins: [expr {[llength $slots]}] pins do not fit between $low and $high um"
    }
    set placed {}
    foreach {name target} $sorted slot $slots {
        lappend placed $name [expr {$slot * $track}]
    }
    return $placed
}

set step_x [expr {int(ceil($pin_least_pitch / $track_x))}]
set step_y [expr {int(ceil($pin_least_pitch / $track_y))}]
set core_top [expr {$core_y + $core_h}]
set core_east [expr {$core_x + $core_w}]
foreach {name y} [legal_tracks [dict get $targets west] $track_y $core_y $core_top $step_y] {
    place_pin -pin_name $name -layer $pin_layer_west_east -location [list 0 $y] \
        -pin_size [list $pin_length 0.2] -force_to_die_boundary
}
foreach {name y} [legal_tracks [dict get $targets east] $track_y $core_y $core_top $step_y] {
    place_pin -pin_name $name -layer $pin_layer_west_east -location [list $die_w $y] \
        -pin_size [list $pin_length 0.2] -force_to_die_boundary
}
foreach {name x} [legal_tracks [dict get $targets south] $track_x $core_x $core_east $step_x] {
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x 0] \
        -pin_size [list 0.2 $pin_length] -force_to_die_boundary
}
foreach {name x} [legal_tracks [dict get $targets north] $track_x $core_x $core_east $step_x] {
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $die_h] \
        -pin_size [list 0.2 $pin_length] -force_to_die_boundary
}

# every signal port placed, then the hand-off list of pins by edge
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "pins: [$bterm getName] has no place"
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    if {$x < $core_x} {
        set edge west
        set along $y
    } elseif {$x > $core_east} {
        set edge east
        set along $y
    } elseif {$y < $core_y} {
        set edge south
        set along $x
    } else {
        set edge north
        set along $x
    }
    lappend order [list $edge $along [$bterm getName] [[$shape getTechLayer] getName] $x $y]
}
set file [open $out/pin_order.tsv w]
puts $file "# pin order of $::env(TOP), generated by flow/pins.tcl at the floorplan; make renew-pin-order copies it to flow/"
puts $file "edge\tpin\tlayer\tx_um\ty_um"
foreach pin [lsort -index 0 [lsort -real -index 1 $order]] {
    lassign $pin edge along name layer x y
    puts $file [format "%s\t%s\t%s\t%.3f\t%.3f" $edge $name $layer $x $y]
}
close $file

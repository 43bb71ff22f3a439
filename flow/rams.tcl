# Lane RAMs lie in two rows and the record RAMs in a column, each in pairs that face their non-pin edges. IHP's RAM
# pins all lie on the south edge of the unturned macro, so the upper RAM of a pair is mirrored (MX) to face up.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set tables {}
set records {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"
        && [regexp {^u_lane([0-3])\.(?:\w+\.)*u_table_(addr|attr|time)\.u_ram$} [$inst getName] -> lane table]} {
        dict set tables $lane [lsearch {addr attr time} $table] $inst
    } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"
        && [regexp {^u_record_buffer\.u_slice([0-5])\.u_ram$} [$inst getName] -> slice]} {
        dict set records $slice $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "rams: [$inst getName] ($master) has no place in the floorplan"
    }
}
set table_count [llength [concat {*}[lmap {lane row} $tables {dict values $row}]]]
if {$table_count != 12 || [dict size $records] != 6} {
    error "rams: found $table_count table RAMs and [dict size $records] record RAMs, where 12 and 6 are planned"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_ram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# lane rows: lane 0 over lane 1 below the north band, lane 2 over lane 3 above the south band
lassign [macro_size [dict get $tables 0 0]] table_w table_h
set pair_h [expr {2 * $table_h + $pair_gap}]
set band_h [expr {($core_h - 2 * $pair_h) / 4}]
set row_a [expr {$core_y + $core_h - $band_h - $pair_h}]
set row_b [expr {$core_y + $band_h}]
foreach {upper lower row} [list 0 1 $row_a 2 3 $row_b] {
    for {set i 0} {$i < 3} {incr i} {
        set x [expr {$core_x + $table_west_strip + $i * ($table_w + $table_gap)}]
        place_ram [dict get $tables $lower $i] $x $row R0
        place_ram [dict get $tables $upper $i] $x [expr {$row + $table_h + $pair_gap}] MX
    }
    set row_end [expr {$core_x + $table_west_strip + 3 * $table_w + 2 * $table_gap}]
    create_blockage -region [list [expr {$core_x + $table_west_strip - $ram_halo}] [expr {$row - $ram_halo}] \
        [expr {$row_end + $ram_halo}] [expr {$row + $pair_h + $ram_halo}]]
}

# record column: three pairs, slice 0 at the top, with equal channels between them and the edges
lassign [macro_size [dict get $records 0]] record_w record_h
set pair_h [expr {2 * $record_h + $pair_gap}]
set channel [expr {($core_h - 3 * $pair_h) / 4}]
set x [expr {$core_x + $core_w - $record_east_strip - $record_w}]
for {set pair 0} {$pair < 3} {incr pair} {
    set y [expr {$core_y + $core_h - ($pair + 1) * ($channel + $pair_h)}]
    place_ram [dict get $records [expr {2 * $pair + 1}]] $x $y R0
    place_ram [dict get $records [expr {2 * $pair}]] $x [expr {$y + $record_h + $pair_gap}] MX
    create_blockage -region [list [expr {$x - $ram_halo}] [expr {$y - $ram_halo}] \
        [expr {$x + $record_w + $ram_halo}] [expr {$y + $pair_h + $ram_halo}]]
}

cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo

# Read data is captured in flops beside each RAM's output pins, in the first row off the pin edge, and these stay
# put through placement. The record RAMs' read path leaves no time for a wire between pin and flop.
proc row_at {block y x_low x_high} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
            return $row
        }
    }
    return NULL
}

set row_pitch [expr {round($row_height * $dbu)}]
set captured 0
foreach ram [concat [lmap {key inst} [concat {*}[dict values $tables]] {set inst}] [dict values $records]] {
    set box [$ram getBBox]
    set halo [expr {round($ram_halo * $dbu)}]
    set core_bottom [$core yMin]
    if {[$ram getOrient] eq "MX"} {
        set y [expr {$core_bottom + $row_pitch * int(ceil(double([$box yMax] + $halo - $core_bottom) / $row_pitch))}]
    } else {
        set y [expr {$core_bottom + $row_pitch * (int(floor(double([$box yMin] - $halo - $core_bottom) / $row_pitch)) - 1)}]
    }
    set row [row_at $block $y [$box xMin] [$box xMax]]
    if {$row eq "NULL"} {
        error "rams: no row beside the pins of [$ram getName]"
    }
    set flops {}
    foreach iterm [$ram getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match ${scan_flop}* [[$flop getMaster] getName]]} {
                lappend flops [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $flop]
            }
        }
    }
    set site [expr {round($site_width * $dbu)}]
    set next [[$row getBBox] xMin]
    foreach pair [lsort -integer -index 0 $flops] {
        lassign $pair pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {max($next, $site * round(double($pin_x - $width / 2) / $site))}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set next [expr {$x + $width}]
        incr captured
    }
}
puts "rams: $captured read capture flops placed at the RAM pins"

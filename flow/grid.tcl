# supply nets of the cells and RAMs; the RAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails under TopMetal1 straps that run north to south
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAMs: Metal5 straps across the Metal4 supply pins, taken up to the TopMetal1 straps
define_pdn_grid -name rams -macro -cells $ram_masters -voltage_domains CORE
add_pdn_stripe -grid rams -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 4}]
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

pdngen

# Edge bars: VDD inner and VSS outer along the north and south edges. Each VSS strap passes under the VDD bar on a
# Metal5 jumper, whose width and TopVia1 cuts carry the strap's end current at the share of the technology LEF's DC
# limits.
proc lef_current_limit {lef layer} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp "LAYER $layer\\s.*?DCCURRENTDENSITY AVERAGE (\[0-9.\]+)" $text -> limit]} {
        error "grid: no DC current limit for $layer in $lef"
    }
    return $limit
}
set metal5_limit [lef_current_limit [lindex $lefs 0] Metal5]
set via_limit [lef_current_limit [lindex $lefs 0] TopVia1]
set jumper_width [expr {max($strap_width, ceil(100 * $strap_end_current_ma / ($current_density_share * $metal5_limit)) / 100)}]
set cuts_needed [expr {int(ceil($strap_end_current_ma / ($current_density_share * $via_limit)))}]

set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
# Cuts stand 0.54 um inside a shape's edge, where the single-cut via's TopMetal1 pad ends flush with it, and
# TopMetal1 shapes of the two nets keep 2 um, over the LEF's 1.64.
set cut_size 0.42
set cut_pitch 0.84
set cut_margin 0.54
set top_spacing 2.0
set cut_columns [expr {int(floor(($jumper_width - 2 * $cut_margin - $cut_size) / $cut_pitch)) + 1}]
set cut_rows [expr {int(ceil(double($cuts_needed) / $cut_columns))}]
set via_zone [expr {($cut_rows - 1) * $cut_pitch + $cut_size + 2 * $cut_margin}]
if {$bar_inset < $top_spacing + $via_zone || $bar_gap < $top_spacing + $via_zone} {
    error "grid: the bars leave no room for the jumpers' $cut_rows rows of cuts"
}
puts [format "grid: jumpers %.2f um wide with %d x %d TopVia1 cuts for %.1f mA" \
    $jumper_width $cut_columns $cut_rows $strap_end_current_ma]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc add_box {swire layer x0 y0 x1 y1} {
    odb::dbSBox_create $swire $layer [um [expr {min($x0, $x1)}]] [um [expr {min($y0, $y1)}]] \
        [um [expr {max($x0, $x1)}]] [um [expr {max($y0, $y1)}]] STRIPE
}

# The cuts of a jumper end form one via: Metal5 wider than 1.4 um needs two cuts or more in every
# via that lands on it (the technology LEF's MINIMUMCUT), so single-cut vias side by side fail.
set jumper_via [odb::dbVia_create $block jumper_cuts]
set params [odb::dbViaParams]
$params setBottomLayer $metal5
$params setCutLayer [$tech findLayer TopVia1]
$params setTopLayer $top_metal
$params setXCutSize [um $cut_size]
$params setYCutSize [um $cut_size]
$params setXCutSpacing [um [expr {$cut_pitch - $cut_size}]]
$params setYCutSpacing [um [expr {$cut_pitch - $cut_size}]]
$params setNumCutRows $cut_rows
$params setNumCutCols $cut_columns
$params setXBottomEnclosure [um 0.1]
$params setYBottomEnclosure [um 0.1]
$params setXTopEnclosure [um 0.42]
$params setYTopEnclosure [um 0.42]
$jumper_via setViaParams $params

proc add_cuts {swire x y0 direction} {
    set y [expr {$y0 + $direction * ($::cut_margin + $::cut_size / 2 + ($::cut_rows - 1) * $::cut_pitch / 2.0)}]
    odb::dbSBox_create $swire $::jumper_via [um $x] [um $y] STRIPE
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set straps {VDD {} VSS {}}
foreach net [list $vdd $vss] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $top_metal || [$shape getDX] > [$shape getDY]} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
            set low [expr {[$shape yMin] / double($dbu)}]
            set high [expr {[$shape yMax] / double($dbu)}]
            if {[dict exists $straps $name $x]} {
                lassign [dict get $straps $name $x] was_low was_high
                set low [expr {min($low, $was_low)}]
                set high [expr {max($high, $was_high)}]
            }
            dict set straps $name $x [list $low $high]
        }
    }
}
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set core_east [expr {$core_x + $core_w}]

# a strap ends at its last rail, short of the core edge
foreach {edge core_edge direction} [list north [expr {$core_y + $core_h}] 1 south $core_y -1] {
    set inner_near [expr {$core_edge + $direction * $bar_inset}]
    set inner_far [expr {$inner_near + $direction * $bar_width}]
    set outer_near [expr {$inner_far + $direction * $bar_gap}]
    set outer_far [expr {$outer_near + $direction * $bar_width}]
    add_box $vdd_wire $top_metal $core_x $inner_near $core_east $inner_far
    add_box $vss_wire $top_metal $core_x $outer_near $core_east $outer_far

    dict for {x extent} [dict get $straps VDD] {
        lassign $extent low high
        set end [expr {$direction > 0 ? $high : $low}]
        add_box $vdd_wire $top_metal [expr {$x - $strap_width / 2}] $end [expr {$x + $strap_width / 2}] $inner_far
    }
    dict for {x extent} [dict get $straps VSS] {
        lassign $extent low high
        set end [expr {$direction > 0 ? $high : $low}]
        set half [expr {$jumper_width / 2}]
        set stub_end [expr {$inner_near - $direction * $top_spacing}]
        set rise [expr {$inner_far + $direction * $top_spacing}]
        add_box $vss_wire $top_metal [expr {$x - $strap_width / 2}] $end [expr {$x + $strap_width / 2}] $stub_end
        add_box $vss_wire $top_metal [expr {$x - $half}] [expr {$stub_end - $direction * $via_zone}] [expr {$x + $half}] $stub_end
        add_box $vss_wire $metal5 [expr {$x - $half}] [expr {$stub_end - $direction * $via_zone}] \
            [expr {$x + $half}] [expr {$rise + $direction * $via_zone}]
        add_box $vss_wire $top_metal [expr {$x - $half}] $rise [expr {$x + $half}] $outer_near
        add_cuts $vss_wire $x $stub_end [expr {-$direction}]
        add_cuts $vss_wire $x $rise $direction
    }
}

# taps: five pins a rail on each edge's bar
foreach {net name sig_type} [list $vdd VDD POWER $vss VSS GROUND] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $sig_type
    $bterm setIoType INOUT
    $bterm setSpecial
}
foreach {edge core_edge direction} [list north [expr {$core_y + $core_h}] 1 south $core_y -1] {
    set inner_near [expr {$core_edge + $direction * $bar_inset}]
    set outer_near [expr {$inner_near + $direction * ($bar_width + $bar_gap)}]
    for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
        # pin shapes stand on the kit's drawing grid, which the straps' own arithmetic does not keep
        set x [expr {round(($core_x + ($tap + 0.5) * $core_w / $taps_per_rail) / $drawing_grid) * $drawing_grid}]
        foreach {name near} [list VDD $inner_near VSS $outer_near] {
            set bpin [odb::dbBPin_create [$block findBTerm $name]]
            odb::dbBox_create $bpin $top_metal [um [expr {$x - $tap_length / 2}]] \
                [um [expr {min($near, $near + $direction * $bar_width)}]] [um [expr {$x + $tap_length / 2}]] \
                [um [expr {max($near, $near + $direction * $bar_width)}]]
            $bpin setPlacementStatus FIRM
        }
    }
}

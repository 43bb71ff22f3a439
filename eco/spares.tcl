source flow/settings.tcl
source flow/reports.tcl
source flow/ram_clocks.tcl
set out $::env(ECO2_DIR)/final
set stage_input $::env(ECO1_DIR)/final/$::env(TOP).odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
read_spef $::env(ECO1_DIR)/final/$::env(TOP).spef
file mkdir $out

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -$side -scene [$scene name]}]
}
puts [format "eco2: release 1.1, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

# cluster contents: cell, master, and each input with the tie that holds it
set cluster_cells {
    flop0 sg13g2_sdfrbpq_1 {D lo0 SCD lo0 SCE lo0 CLK lo0 RESET_B lo0}
    flop1 sg13g2_sdfrbpq_1 {D lo1 SCD lo1 SCE lo1 CLK lo1 RESET_B lo1}
    mux0 sg13g2_mux2_1 {A0 lo0 A1 lo0 S lo0}
    nand0 sg13g2_nand2_1 {A hi0 B hi0}
    nand1 sg13g2_nand2_1 {A hi0 B hi0}
    nor0 sg13g2_nor2_1 {A lo2 B lo2}
    nor1 sg13g2_nor2_1 {A lo2 B lo2}
    and0 sg13g2_and2_1 {A hi0 B hi0}
    or0 sg13g2_or2_1 {A lo2 B lo2}
    xor0 sg13g2_xor2_1 {A lo1 B lo1}
    inv0 sg13g2_inv_1 {A lo2}
    inv1 sg13g2_inv_1 {A lo2}
    delay0 sg13g2_dlygate4sd3_1 {A lo3}
    buf0 sg13g2_buf_8 {A lo1}
}
set ties {
    lo0 tielo0 sg13g2_tielo L_LO
    lo1 tielo1 sg13g2_tielo L_LO
    lo2 tielo2 sg13g2_tielo L_LO
    lo3 tielo3 sg13g2_tielo L_LO
    hi0 tiehi0 sg13g2_tiehi L_HI
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco2: cannot make $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spares $inst
    return $inst
}

# planned cluster places, snapped to a site of the row below them
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y $row_x [$row getSpacing]]
}
proc row_site {x y} {
    set best ""
    foreach row $::rows {
        lassign $row row_y row_x spacing
        if {$row_y <= $y && ($best eq "" || $row_y > [lindex $best 0])} {
            set best $row
        }
    }
    lassign $best row_y row_x spacing
    return [list [expr {$row_x + $spacing * round(($x - $row_x) / double($spacing))}] $row_y]
}

set spares {}
set tie_nets {}
set tied {}
set clusters {}
set sites [open $::env(SPARE_SITES)]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line] || [string match "region*" $line]} continue
    lassign [split $line \t] region cluster x y
    lappend clusters spare_${region}_$cluster {*}[row_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $sites

# Filler cells are taken out, the spares legalized into free sites with every cell of 1.1 locked, and each filler
# that overlaps no spare put back where it was, under its own name.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# The spare flops need the widest gaps, so they are legalized first, each cluster's flops at its planned place, and
# the rest of the cluster then fills the smaller gaps around them.
foreach {prefix x y} $clusters {
    foreach {cell master inputs} [lrange $cluster_cells 0 5] {
        new_inst $master ${prefix}_$cell $x $y
    }
}
detailed_placement
set flops $spares
foreach inst $flops {
    $inst setPlacementStatus LOCKED
}
foreach {prefix x y} $clusters {
    set nets {}
    foreach {tie cell master pin} $ties {
        set net [odb::dbNet_create $block ${prefix}_$tie]
        [[new_inst $master ${prefix}_$cell $x $y] findITerm $pin] connect $net
        dict set nets $tie $net
        lappend tie_nets $net
        dict set tied $net 1
    }
    foreach {cell master inputs} $cluster_cells {
        set inst [$block findInst ${prefix}_$cell]
        if {$inst eq "NULL"} {
            set inst [new_inst $master ${prefix}_$cell $x $y]
        }
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect [dict get $nets $tie]
        }
    }
}
puts "eco2: [llength $spares] spare cells in [expr {[llength $clusters] / 3}] clusters"
detailed_placement
foreach inst $flops {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Antenna diodes go only on the tie nets: the nets of 1.1 are marked do-not-touch for the repair.
set marked_nets {}
foreach net [$block getNets] {
    if {[dict exists $tied $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marked_nets $net
}
hook eco_antennas
foreach net $marked_nets {
    $net setDoNotTouch 0
}
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

set taken {}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $statuses $inst] ? [continue] : $inst}}]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_fillers 0
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr removed_fillers
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco2: [llength $fillers] fillers, $restored put back"
detailed_route -output_drc $out/drc.rpt

# fill in the gaps around the spares, and the supplies of every new cell
filler_placement -prefix ECO2_FILL_ $fill_cells
global_connect
check_placement

# Spares and their tie nets are marked do-not-touch, so that no later repair takes or rewires them.
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
set channel [open $out/do_not_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel [$inst getName]
    }
}
close $channel

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells $fill_cells $out/$::env(TOP).v

set channel [open $out/changes.txt w]
puts $channel "added\t[llength $new_cells]"
puts $channel "spares\t[llength $spares]"
puts $channel "clusters\t[expr {[llength $clusters] / 3}]"
puts $channel "fillers removed\t$removed_fillers"
close $channel

check_antennas -report_file $out/antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_spef $out/$::env(TOP).spef
puts [format "eco2: release 1.2, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

source flow/settings.tcl
source flow/reports.tcl
source flow/ram_clocks.tcl
set out $::env(ECO1_DIR)/final
set stage_input $::env(FINAL_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
read_spef $::env(FINAL_DIR)/$::env(TOP).spef
file mkdir $out

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -$side -scene [$scene name]}]
}
puts [format "eco1: release 1.0, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

# objects by query
proc register_of {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco1: no net $net_name"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco1: $net_name has no driver"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Every net whose pins change is kept, so that its wires are taken up and routed again.
set touched {}
set new_cells {}
set anchor {0 0}
set changed_registers {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Clock nets are kept from the repairs by a do-not-touch mark, lifted here for the new sinks alone.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

# A new cell goes beside the cells given as its anchor, the mean of their places.
proc anchor {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set ::anchor [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]]
}
proc tcl::mathfunc::avg {args} {
    expr {[tcl::mathop::+ {*}$args] / double([llength $args])}
}

proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot make $name"
    }
    $inst setLocation {*}$::anchor
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# a new cell, its inputs as pin and net pairs, and a new net on its output
proc cell {master name inputs output} {
    set inst [new_inst $master $name]
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    attach $inst $output $net
    return $net
}

# A new load on a net of release 1.0 hangs on a small buffer beside the net's driver, so that its wire
# adds nothing to the paths that the net already carries.
set taps {}
proc tap {net} {
    if {[dict exists $::taps $net]} {
        return [dict get $::taps $net]
    }
    set kept $::anchor
    anchor [list [[$net getFirstOutput] getInst]]
    set copy [cell sg13g2_buf_1 eco1_tap[dict size $::taps] [list A $net] X]
    set ::anchor $kept
    dict set ::taps $net $copy
    return $copy
}

# AND of literals: inverted ones in NOR gates of up to four, then AND gates of up to four
proc literal_and {name positive negative} {
    set terms $positive
    set index 0
    while {[llength $negative]} {
        set group [lrange $negative 0 3]
        set negative [lrange $negative 4 end]
        set pins [lrange {A B C D} 0 [llength $group]-1]
        set master [lindex {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_nor4_1} [llength $group]-1]
        set inputs {}
        foreach pin $pins net $group {
            lappend inputs $pin $net
        }
        if {[llength $group] == 1} {
            set inputs [list A [lindex $group 0]]
        }
        lappend terms [cell $master ${name}_n$index $inputs Y]
        incr index
    }
    return [and_tree $name $terms]
}

proc and_tree {name terms} {
    set level 0
    while {[llength $terms] > 1} {
        set next {}
        set index 0
        while {[llength $terms]} {
            set group [lrange $terms 0 3]
            set terms [lrange $terms 4 end]
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set master [lindex {- sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1} [llength $group]-1]
            set inputs {}
            foreach pin {A B C D} net $group {
                if {$net ne ""} {
                    lappend inputs $pin $net
                }
            }
            lappend next [cell $master ${name}_a$level$index $inputs X]
            incr index
        }
        set terms $next
        incr level
    }
    return [lindex $terms 0]
}

proc or_tree {name terms} {
    set level 0
    while {[llength $terms] > 1} {
        set next {}
        set index 0
        while {[llength $terms]} {
            set group [lrange $terms 0 3]
            set terms [lrange $terms 4 end]
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set master [lindex {- sg13g2_or2_1 sg13g2_or3_1 sg13g2_or4_1} [llength $group]-1]
            set inputs {}
            foreach pin {A B C D} net $group {
                if {$net ne ""} {
                    lappend inputs $pin $net
                }
            }
            lappend next [cell $master ${name}_o$level$index $inputs X]
            incr index
        }
        set terms $next
        incr level
    }
    return [lindex $terms 0]
}

# Logic that fed only a rewired pin is taken out, back to the registers.
set removed_cells {}
proc remove_dead {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed_cells [$inst getName]
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        remove_dead $input
    }
}

# Leaves of the core clock tree with room under the fanout limit of 8 and scan flops alone as sinks, by the
# middle of their sinks. A new flop takes the leaf nearest its enable twin and stands beside one of that leaf's
# flops, since the twin's own leaf may be full, a long branch slows the edges at every sink of a leaf, and a leaf
# that also feeds clock gates would move the clocks behind them.
set leaf_fanout 8
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk_core$} [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks $inst
    }
    if {![llength $sinks] || [llength $sinks] >= $leaf_fanout} continue
    set xs {}
    set ys {}
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    dict set leaves $net [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}] \
        [llength $sinks] $sinks]
}

# the leaf nearest a place, and the flop of that leaf nearest the middle of its sinks
proc nearest_leaf {x y} {
    set best ""
    dict for {net leaf} $::leaves {
        lassign $leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no clock leaf has room near $x $y"
    }
    lassign [dict get $::leaves $best] leaf_x leaf_y count sinks
    incr count
    if {$count >= $::leaf_fanout} {
        dict unset ::leaves $best
    } else {
        dict set ::leaves $best [list $leaf_x $leaf_y $count $sinks]
    }
    set neighbour ""
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$neighbour eq "" || $distance < $neighbour_distance} {
            set neighbour $inst
            set neighbour_distance $distance
        }
    }
    return [list $best $neighbour]
}

# lane registers: trigger-only bits, their writes and read-back, and the match FIFO's push
set npred 10
set stored_pattern 0111
for {set lane 0} {$lane < 4} {incr lane} {
    set regs u_lane$lane.u_regs
    set name eco1_lane$lane
    set address {}
    for {set bit 2} {$bit < 16} {incr bit} {
        dict set address $bit [tap [pin_net [register_of $regs.address_q\[$bit\]] Q]]
    }
    set write_strobe [tap [pin_net [register_of $regs.write_q] Q]]
    set read_strobe [tap [pin_net [register_of $regs.read_q] Q]]
    set write_register [register_of $regs.write_data\[1\]]
    set write_bit [tap [pin_net $write_register Q]]

    # lane, predicate page and PRED_CTRL word; the predicate number is decoded from address bits 9:6
    set lane_code [expr {$lane + 1}]
    set positive {}
    set negative {}
    foreach bit {15 14 13 12} {
        if {($lane_code >> ($bit - 12)) & 1} {
            lappend positive [dict get $address $bit]
        } else {
            lappend negative [dict get $address $bit]
        }
    }
    lappend negative [dict get $address 11] [dict get $address 10]
    foreach bit {5 4 3 2} value [split $stored_pattern ""] {
        if {$value} {
            lappend positive [dict get $address $bit]
        } else {
            lappend negative [dict get $address $bit]
        }
    }
    anchor [lmap bit {15 14 13 12 11 10 5 4 3 2} {register_of $regs.address_q\[$bit\]}]
    set control_word [literal_and ${name}_ctrl $positive $negative]
    set write_control [cell sg13g2_and2_1 ${name}_write_ctrl [list A $write_strobe B $control_word] X]
    set read_control [cell sg13g2_and2_1 ${name}_read_ctrl [list A $read_strobe B $control_word] X]

    # buffered literals of the predicate number, and write data split in two halves
    foreach bit {9 8 7 6} {
        anchor [list [register_of $regs.address_q\[$bit\]]]
        dict set high $bit [dict get $address $bit]
        dict set low $bit [cell sg13g2_inv_1 ${name}_pn$bit [list A [dict get $address $bit]] Y]
    }
    anchor [list $write_register]
    set write_data_half0 [cell sg13g2_buf_1 ${name}_wd0 [list A $write_bit] X]
    set write_data_half1 [cell sg13g2_buf_1 ${name}_wd1 [list A $write_bit] X]
    anchor [lmap bit {15 14 13 12 11 10 5 4 3 2} {register_of $regs.address_q\[$bit\]}]
    set write_control_half1 [cell sg13g2_buf_1 ${name}_wc1 [list A $write_control] X]

    set read_terms {}
    set push_terms {}
    for {set p 0} {$p < $npred} {incr p} {
        set page [expr {$p + 4}]
        set literals {}
        foreach bit {9 8 7 6} {
            if {($page >> ($bit - 6)) & 1} {
                lappend literals [dict get $high $bit]
            } else {
                lappend literals [dict get $low $bit]
            }
        }
        set twin [register_of $regs.pred_enable\[$p\]]
        anchor [lmap bit {9 8 7 6} {register_of $regs.address_q\[$bit\]}]
        set select [cell sg13g2_and4_1 ${name}_pred${p}_sel [list A [lindex $literals 0] B [lindex $literals 1] \
            C [lindex $literals 2] D [lindex $literals 3]] X]
        set strobe [expr {$p < 5 ? $write_control : $write_control_half1}]
        set data [expr {$p < 5 ? $write_data_half0 : $write_data_half1}]
        set read_select $select
        lassign [nearest_leaf {*}[$twin getLocation]] leaf neighbour
        anchor [list $neighbour]
        set write [cell sg13g2_and2_1 ${name}_pred${p}_write [list A $strobe B $select] X]

        # the new register beside a flop of its clock leaf, with the reset of its enable twin
        set flop [new_inst $scan_flop "$regs.pred_trigger_only\\\[$p\\\]\$_DFFE_PN0P_"]
        set bit_net [odb::dbNet_create $block "$regs.pred_trigger_only\\\[$p\\\]"]
        attach $flop Q $bit_net
        set next [cell sg13g2_mux2_1 ${name}_pred${p}_next [list A0 $bit_net A1 $data S $write] X]
        attach $flop D $next
        lappend changed_registers $flop
        attach $flop CLK $leaf
        attach $flop RESET_B [pin_net $twin RESET_B]
        attach $flop SCE [pin_net $neighbour SCE]

        # stitched into the chain just ahead of that flop, on the same leaf
        set chain_in [pin_net $neighbour SCD]
        attach $flop SCD $chain_in
        attach $neighbour SCD $bit_net

        anchor [lmap bit {9 8 7 6} {register_of $regs.address_q\[$bit\]}]
        lappend read_terms [cell sg13g2_and2_1 ${name}_pred${p}_read [list A $read_select B $bit_net] X]
        set match_register [register_of u_lane$lane.u_record.s6_match\[$p\]]
        set match [pin_net $match_register D]
        anchor [list $match_register]
        lappend push_terms [cell sg13g2_nor2b_1 ${name}_pred${p}_stored [list A $bit_net B_N $match] Y]
    }

    # PRED_CTRL bit 1 joins the registered read data
    set read_register [register_of $regs.reg_rdata\[1\]]
    anchor [list $read_register]
    set read_any [or_tree ${name}_read $read_terms]
    set read_bit [cell sg13g2_and2_1 ${name}_read_bit [list A $read_control B $read_any] X]
    set read_old [pin_net $read_register D]
    lappend changed_registers $read_register
    attach $read_register D [cell sg13g2_or2_1 ${name}_rdata1 [list A $read_old B $read_bit] X]

    # the push now needs a match of a predicate that is not trigger-only
    set push_register [register_of u_lane$lane.u_record.s6_push]
    set push_old [pin_net $push_register D]
    lappend changed_registers $push_register
    anchor [list $push_register]
    attach $push_register D [or_tree ${name}_push $push_terms]
    remove_dead $push_old
}

# ID version 0x02: bit 8 cleared and bit 9 set while ID is read
set core u_core_regs
set address {}
for {set bit 2} {$bit < 16} {incr bit} {
    lappend address [tap [pin_net [register_of $core.reg_addr\[$bit\]] Q]]
}
anchor [lmap bit {15 14 13 12 11 10 9 8 7 6 5 4 3 2} {register_of $core.reg_addr\[$bit\]}]
set id_read [literal_and eco1_id [list [tap [pin_net [register_of $core.reg_rd] Q]]] $address]
set bit8 [register_of $core.local_q1\[8\]]
set bit9 [register_of $core.local_q1\[9\]]
anchor [list $bit8 $bit9]
lappend changed_registers $bit8 $bit9
attach $bit8 D [cell sg13g2_nor2b_1 eco1_id_bit8 [list A $id_read B_N [pin_net $bit8 D]] Y]
attach $bit9 D [cell sg13g2_or2_1 eco1_id_bit9 [list A [pin_net $bit9 D] B $id_read] X]
puts "eco1: [llength $new_cells] cells added, [llength $removed_cells] removed: $removed_cells"
set placed {}
foreach inst $new_cells {
    dict set placed $inst 1
}

# Filler cells are taken out, the new cells legalized with every other cell locked, and each filler that
# overlaps no new cell put back where it was, under its own name.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
detailed_placement

# Long new nets get buffers, and the new paths setup and hold repair, while release 1.0's cells and nets stay as
# they are.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $placed $inst]} continue
    $inst setDoNotTouch 1
    lappend kept_insts $inst
}
set kept_nets {}
set marked_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    dict set kept_nets $net 1
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked_nets $net
    }
}
# Edges are held to 0.5 ns, so that the new wires across a lane get their repeaters, and the new paths keep 0.5 ns
# of margin for sign-off's wider wires and 5% derate: with 0.8 ns and 0.15 ns, a push input 500 um from its OR tree
# read +0.314 ns here and -0.143 ns at sign-off. The libraries' own limits apply again after the repairs.
set eco_max_slew 0.5
set library_max_slew 10.0
set eco_setup_margin 0.5
foreach mode $modes {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
}
set_mode func
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
foreach mode $modes {
    set_mode $mode
    set_max_transition $library_max_slew [current_design]
}
set_mode func

# the touched nets routed again, the rest as they stand
set rerouted 0
foreach net [$block getNets] {
    if {[dict exists $kept_nets $net]} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: $rerouted nets routed again"
global_route -end_incremental

# antenna diodes on the new global routes, placed while release 1.0's cells are still locked and its nets marked
hook eco_antennas
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $marked_nets {
    $net setDoNotTouch 0
}
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

set taken {}
set eco_cells [lmap inst [$block getInsts] {expr {[dict exists $statuses $inst] ? [continue] : $inst}}]
foreach inst $eco_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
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
        lappend removed_cells $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco1: [llength $fillers] fillers, $restored put back"
detailed_route -output_drc $out/drc.rpt

# fill in the gaps the new cells left, and the supplies of every new cell
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells $fill_cells $out/$::env(TOP).v

set channel [open $out/changes.txt w]
puts $channel "added\t[llength $eco_cells]"
puts $channel "removed\t[llength $removed_cells]"
puts $channel "rerouted\t$rerouted"
foreach name $removed_cells {
    puts $channel "removed\t$name"
}
close $channel

check_antennas -report_file $out/antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_spef $out/$::env(TOP).spef
puts [format "eco1: release 1.1, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

# the changed endpoints at the slow and fast corners
set endpoints [lmap inst $changed_registers {get_pins [$inst getName]/D}]
report_checks -path_delay max -scenes func_slow -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
    -digits 3 > $out/setup_changed.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -to $endpoints -group_path_count 100 \
    -endpoint_path_count 1 -digits 3 > $out/hold_changed.txt

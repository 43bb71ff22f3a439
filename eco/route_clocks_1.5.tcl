# Release 1.5: clock nets against the RAM rows, sourced by the route stage before its first global route, once the
# tree stands and is held. A RAM row leaves a net only its two 20 um gaps and its ends to cross by; signal nets fill
# the gaps, and a clock net that loses its gap goes round an end of the row, over 2 mm. In the first layout of 1.5
# the core clock's root net went round the west end of the south row (3,639 um), and a leaf net with one register
# across the row from its buffer went round too (3,433 um), so that the tree's insertion came to 3.97 ns at slow.
# The tree builder places its buffers on straight wires, so that a match FIFO slot whose registers lie on both sides
# of the north row had its tree cross the row at three levels. Two steps keep the tree's crossings few and short:
#  - The core clock's pin faces a gap of the south row. Its root buffer is moved to the row straight above the pin,
#    just past the RAM row, so that the root net runs straight up through the gap, the shortest way it has.
#  - A load that stands across a RAM row from the buffer that drives it (a register's or a clock gate's clock pin,
#    or a tree buffer's input) is moved to the nearest net of its own tree and depth, with room under the libraries'
#    fanout limit, whose driver stands on the load's side of every row. The tree keeps its depth.
# Each step prints what it did. The bounds of the tool hook then hold every clock net near its length.

set route_clock_port clk_core
# a RAM stands between two points within this reach of its sides
set route_clock_row_reach 60.0
# a register or clock gate moves to a net whose driver stands no further than this, a tree buffer no further than
# the second
set route_clock_leaf_reach 100.0
set route_clock_buffer_reach 400.0
# each step of a chain of register moves that makes room for a far register, and a move one level up, reaches this far
set route_clock_chain_reach 200.0
set route_clock_leaf_fanout 8

proc rc_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc rc_row_boxes {block} {
    set reach [expr {round($::route_clock_row_reach * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    if {![llength $boxes]} {
        error "route_clocks: no RAM in the design"
    }
    return $boxes
}

# -1 below a RAM, 1 above it, 0 beside or inside it
proc rc_side {box x y} {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} { return 0 }
    if {$y < $y0} { return -1 }
    if {$y > $y1} { return 1 }
    return 0
}

# whether two points stand on opposite sides of a RAM
proc rc_across {boxes ax ay bx by} {
    foreach box $boxes {
        set a [rc_side $box $ax $ay]
        set b [rc_side $box $bx $by]
        if {$a != 0 && $b != 0 && $a != $b} { return 1 }
    }
    return 0
}

proc rc_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc rc_is_tree_cell {inst} {
    string match clkbuf_* [$inst getName]
}

# the net at the head of a tree: up through the tree's buffers to a clock gate's output or a port
proc rc_tree_head {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [rc_driver $net]
        if {$driver eq "" || ![rc_is_tree_cell [$driver getInst]]} { return $net }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return $net }
        set net $input
    }
    error "route_clocks: the tree above [$net getName] is deeper than 64 levels"
}

# Root buffer over the pin. The pin's RAM row is the band of RAMs that starts with the first one above the pin.
proc rc_root_over_pin {block port_name} {
    set dbu [$block getDefUnits]
    set reach [expr {$::route_clock_row_reach * $dbu}]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "route_clocks: no port $port_name"
    }
    lassign [rc_point $bterm] px py
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![rc_is_tree_cell [[lindex $loads 0] getInst]]} {
        error "route_clocks: $port_name drives [llength $loads] pins, not the one root buffer of its tree"
    }
    set root_pin [lindex $loads 0]
    set root [$root_pin getInst]
    set band_bottom ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px < [$box xMin] - $reach || $px > [$box xMax] + $reach || [$box yMin] < $py} continue
        if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
    }
    if {$band_bottom eq ""} {
        puts "route_clocks: no RAM row over the $port_name pin; its root buffer stays"
        return
    }
    # RAMs stacked on the first one, with at most a pair's gap between them
    set band_top $band_bottom
    set grew 1
    while {$grew} {
        set grew 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {$px < [$box xMin] - $reach || $px > [$box xMax] + $reach} continue
            if {[$box yMin] < $band_bottom || [$box yMin] > $band_top + round($::pair_gap * $dbu)} continue
            if {[$box yMax] > $band_top} {
                set band_top [$box yMax]
                set grew 1
            }
        }
    }
    # the nearest place in the first rows past the RAM row where the buffer overlaps no cell that stands fixed;
    # the legalizer moves the others
    set least [expr {$band_top + round($::ram_halo * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= $least} { lappend rows [list $y $row] }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 2]
    if {![llength $rows]} {
        error "route_clocks: no row above the RAM row over the $port_name pin"
    }
    set box [$root getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set offset [expr {[lindex [rc_point $root_pin] 0] - [$box xMin]}]
    set reach [expr {round($::route_clock_row_reach * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {$inst eq $root || [lsearch -exact {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0} continue
        set other [$inst getBBox]
        if {[$other xMax] < $px - $reach - $width || [$other xMin] > $px + $reach + $width} continue
        lappend fixed [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
    set place ""
    foreach entry $rows {
        lassign $entry y row
        lassign [$row getOrigin] x0
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set aim [expr {$x0 + round(double($px - $offset - $x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach && $place eq ""} {incr step} {
            foreach x [list [expr {$aim - $step * $site}] [expr {$aim + $step * $site}]] {
                set free 1
                foreach other $fixed {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$ox0 < $x + $width && $ox1 > $x && $oy0 < $y + $height && $oy1 > $y} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set place [list $x $y $row]
                    break
                }
            }
        }
        if {$place ne ""} break
    }
    if {$place eq ""} {
        error "route_clocks: no free place for the root buffer of $port_name within\
            [format %.0f $::route_clock_row_reach] um of its pin's line"
    }
    lassign $place x y row
    lassign [$root getLocation] bx by
    set status [$root getPlacementStatus]
    $root setPlacementStatus PLACED
    $root setOrient [$row getOrient]
    $root setLocation $x $y
    $root setPlacementStatus $status
    puts [format "route_clocks: root buffer %s of %s moved from (%.2f, %.2f) to (%.2f, %.2f), its input %.2f um\
        beside the pin's line" [$root getName] $port_name [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {($x + $offset - $px) / double($dbu)}]]
}

# depth of a tree net: the tree cells between the head of its tree and its driver
proc rc_depth {net} {
    set depth 0
    for {set step 0} {$step < 64} {incr step} {
        set driver [rc_driver $net]
        if {$driver eq "" || ![rc_is_tree_cell [$driver getInst]]} { return $depth }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return $depth }
        set net $input
        incr depth
    }
    error "route_clocks: the tree above [$net getName] is deeper than 64 levels"
}

proc rc_same_side {boxes a b} {
    expr {![rc_across $boxes {*}$a {*}$b]}
}

proc rc_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# one load from one net to another; the tree stage holds its nets and cells, and the hold is lifted for the move alone
proc rc_reconnect {iterm from to} {
    set inst [$iterm getInst]
    set held [list [$from isDoNotTouch] [$to isDoNotTouch] [$inst isDoNotTouch]]
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    $inst setDoNotTouch 0
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $to
    $from setDoNotTouch [lindex $held 0]
    $to setDoNotTouch [lindex $held 1]
    $inst setDoNotTouch [lindex $held 2]
}

# A chain of moves for a register whose nearby nets of its tree and depth on its side are all full: a search from
# those nets, each step a register of one net that stands within reach of the next net's driver on the same side,
# ends at a net with room. It returns the moves in the order they are made (pin, from net, to net ...), from the net
# with room back to the far register's own move, so that each net has room when a load comes; or nothing.
proc rc_chain {iterm boxes nets head_name depth_name place_name} {
    upvar 1 $head_name head $depth_name depth $place_name place
    set dbu [[[$iterm getInst] getBlock] getDefUnits]
    set reach [expr {$::route_clock_chain_reach * $dbu}]
    set from [$iterm getNet]
    set tree $head([$from getName])
    set level $depth([$from getName])
    set point [rc_point $iterm]
    set peers {}
    foreach entry $nets {
        lassign $entry other_level other_name other_net
        if {$other_level != $level || $head($other_name) ne $tree || $other_net eq $from} continue
        lappend peers $other_net
    }
    # first nets: full, within reach of the far register, on its side
    set queue {}
    foreach peer $peers {
        set p $place([$peer getName])
        if {[rc_distance $p $point] <= $reach && [rc_same_side $boxes $p $point]} {
            lappend queue $peer
            set came([$peer getName]) [list $iterm $from]
        }
    }
    set visited [llength $queue]
    while {[llength $queue] && $visited < 64} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net_place $place([$net getName])
        if {[llength [$net getITerms]] - 1 < $::route_clock_leaf_fanout} {
            # room: unwind the chain, far register first
            set moves {}
            set to $net
            while {1} {
                lassign $came([$to getName]) step_iterm step_from
                set moves [linsert $moves 0 $step_iterm $step_from $to]
                if {$step_iterm eq $iterm} break
                set to $step_from
            }
            # the moves are made from the end of the chain back, so that each net has room when a load comes
            set ordered {}
            for {set i [expr {[llength $moves] - 3}]} {$i >= 0} {incr i -3} {
                lappend ordered {*}[lrange $moves $i [expr {$i + 2}]]
            }
            return $ordered
        }
        foreach peer $peers {
            if {[info exists came([$peer getName])]} continue
            set p $place([$peer getName])
            if {![rc_same_side $boxes $p $net_place]} continue
            # the register of this net nearest the peer's driver, on the same side and within reach
            set best ""
            set best_distance $reach
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || ![$load isClocked] || [rc_is_tree_cell [$load getInst]]} continue
                set lp [rc_point $load]
                set distance [rc_distance $p $lp]
                if {$distance <= $best_distance && [rc_same_side $boxes $p $lp]} {
                    set best $load
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            set came([$peer getName]) [list $best $net]
            lappend queue $peer
            incr visited
        }
    }
    return {}
}

# Loads across a RAM row from their driver. A register's clock pin, a clock gate's or a tree buffer's input that
# stands across a row from the buffer that drives it moves to the nearest net of the same tree and depth whose
# buffer stands on its side of every row and drives fewer than the fanout limit, so that the tree keeps its depth
# and the net no longer crosses the row. Nets are taken from the top of each tree down.
proc rc_move_far_loads {block} {
    set dbu [$block getDefUnits]
    set boxes [rc_row_boxes $block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [rc_driver $net]
        if {$driver eq "" || ![rc_is_tree_cell [$driver getInst]]} continue
        set name [$net getName]
        set head($name) [[rc_tree_head $net] getName]
        set depth($name) [rc_depth $net]
        set place($name) [rc_point $driver]
        lappend nets [list $depth($name) $name $net]
    }
    set moved_registers 0
    set moved_buffers 0
    set kept 0
    foreach entry [lsort -integer -index 0 $nets] {
        lassign $entry level name net
        lassign $place($name) dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set buffer [rc_is_tree_cell $inst]
            if {!$buffer && ![$iterm isClocked]} continue
            lassign [rc_point $iterm] sx sy
            if {![rc_across $boxes $dx $dy $sx $sy]} continue
            set reach [expr {($buffer ? $::route_clock_buffer_reach : $::route_clock_leaf_reach) * $dbu}]
            set best ""
            set best_distance $reach
            foreach other $nets {
                lassign $other other_level other_name other_net
                if {$other_level != $level || $other_name eq $name || $head($other_name) ne $head($name)} continue
                if {[llength [$other_net getITerms]] - 1 >= $::route_clock_leaf_fanout} continue
                lassign $place($other_name) ox oy
                set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
                if {$distance < $best_distance && ![rc_across $boxes $ox $oy $sx $sy]} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq "" && !$buffer} {
                # every net of its tree and depth near it on its side is full: a register of one of them moves on
                # to the next such net, and so on, until one has room
                set chain [rc_chain $iterm $boxes $nets head depth place]
                if {[llength $chain]} {
                    foreach {step_iterm step_from step_to} $chain {
                        rc_reconnect $step_iterm $step_from $step_to
                    }
                    # the far register's own move comes last
                    set best [lindex $chain end]
                    set best_distance [rc_distance $place([$best getName]) [rc_point $iterm]]
                    puts [format "route_clocks: %d registers of %s's tree moved on by one net to make room" \
                        [expr {[llength $chain] / 3 - 1}] [$inst getName]]
                    puts [format "route_clocks: %s moved from %s to %s, %.1f um from its driver" [$inst getName] \
                        $name [$best getName] [expr {$best_distance / double($dbu)}]]
                    incr moved_registers
                    continue
                }
            }
            if {$best eq "" && !$buffer} {
                # with no room on its side at its depth at all, a register takes a net one level up on its side, a
                # leaf buffer's delay early, rather than a wire round the row
                set best_distance [expr {$::route_clock_chain_reach * $dbu}]
                foreach other $nets {
                    lassign $other other_level other_name other_net
                    if {$other_level != $level - 1 || $head($other_name) ne $head($name)} continue
                    if {[llength [$other_net getITerms]] - 1 >= $::route_clock_leaf_fanout} continue
                    lassign $place($other_name) ox oy
                    set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
                    if {$distance < $best_distance && ![rc_across $boxes $ox $oy $sx $sy]} {
                        set best $other_net
                        set best_distance $distance
                    }
                }
                if {$best ne ""} {
                    rc_reconnect $iterm $net $best
                    puts [format "route_clocks: %s moved from %s one level up to %s, %.1f um from its driver" \
                        [$inst getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
                    incr moved_registers
                    continue
                }
            }
            if {$best eq ""} {
                puts "route_clocks: [$inst getName] stays across a RAM row from the driver of $name; no net of its\
                    tree and depth with room has its driver within [format %.0f [expr {$reach / $dbu}]] um on its side"
                incr kept
                continue
            }
            rc_reconnect $iterm $net $best
            puts [format "route_clocks: %s moved from %s to %s, %.1f um from its driver" [$inst getName] $name \
                [$best getName] [expr {$best_distance / double($dbu)}]]
            if {$buffer} { incr moved_buffers } else { incr moved_registers }
        }
    }
    puts "route_clocks: $moved_buffers tree buffers and $moved_registers registers or clock gates moved to a net\
        on their side of the RAM rows, $kept stay across"
}

set route_clock_block [ord::get_db_block]
rc_root_over_pin $route_clock_block $route_clock_port
# the cells that the root buffer now overlaps make way; the tree's other cells stand FIRM
detailed_placement
check_placement
rc_move_far_loads $route_clock_block

# The tree is built without the RAM clock pins. Each RAM then gets a buffer of its own for its four clock pins, fed
# from the tree net whose arrival puts the pins ram_clock_advance ahead of the RAM's read capture flops at the slow
# corner. The advance buys setup on the read path and hold at the RAM inputs.
set ram_clock_ports {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc ram_instances {block} {
    set rams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend rams $inst
        }
    }
    return $rams
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# mean of the early and late arrival of the rising core clock, empty where the pin sees it inverted
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(clk_core \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} {
            error "ram clocks: $pin sees no rising core clock"
        }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $pins]}
}

# buffer and inverter nets of the tree below the root, clock gates excluded
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}

proc capture_clock_pins {ram} {
    set pins {}
    foreach iterm [$ram getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend pins "[[$load getInst] getName]/CLK"
            }
        }
    }
    if {![llength $pins]} {
        error "ram clocks: [$ram getName] has no read capture flops"
    }
    return $pins
}

proc detach_ram_clocks {block} {
    foreach ram [ram_instances $block] {
        foreach port $::ram_clock_ports {
            [$ram findITerm $port] disconnect
        }
    }
}

# A feed that would have to pass a RAM row or pair reaches it only through a crowded gap, so such pins are no feed
# points.
proc crosses_block {blocks from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set margin 1000
    foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx1 - $margin && max($x0, $x1) > $bx0 + $margin
            && min($y0, $y1) < $by1 - $margin && max($y0, $y1) > $by0 + $margin} {
            return 1
        }
    }
    return 0
}

# tree nets with room for one more load, by their arrival and the places of their pins
proc feed_candidates {nets scene} {
    set candidates {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
        set arrival [clock_arrival [pin_name $driver] $scene]
        if {$arrival eq ""} continue
        dict set candidates $net [list $arrival [lmap iterm [$net getITerms] {iterm_center $iterm}]]
    }
    return $candidates
}

proc ram_clock_buffer {block name} {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::ram_clock_buffer] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
    }
    return $buffer
}

proc connect_input {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
}

# The last buffer drives the RAM's four clock pins. It stands at the pin of the feeding net nearest the RAM, so the
# tree net takes only a short stub and its other sinks keep their time; a feed longer than ram_clock_span gets a
# second buffer there and the last one moves beside the RAM, to keep the edge at the RAM sharp.
proc move_feed {block ram index net x y} {
    set buffer [ram_clock_buffer $block ram_clock_$index]
    foreach port $::ram_clock_ports {
        set iterm [$ram findITerm $port]
        if {[$iterm getNet] ne [[$buffer findITerm X] getNet]} {
            $iterm connect [[$buffer findITerm X] getNet]
        }
    }
    set blocks [lmap other [ram_instances $block] {
        set box [$other getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set distance 1e12
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] px py
        if {[crosses_block $blocks [list $px $py] [list $x $y]]} continue
        if {abs($px - $x) + abs($py - $y) < $distance} {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            set site [list $px $py]
        }
    }
    set feed [[$ram getBlock] findInst ram_clock_${index}_feed]
    if {$distance <= $::ram_clock_span * [$block getDefUnits]} {
        if {$feed ne "NULL"} {
            set feed_net [[$feed findITerm X] getNet]
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
        }
        $buffer setLocation {*}$site
        connect_input $buffer $net
    } else {
        set feed [ram_clock_buffer $block ram_clock_${index}_feed]
        $feed setLocation {*}$site
        $feed setPlacementStatus PLACED
        connect_input $feed $net
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        connect_input $buffer [[$feed findITerm X] getNet]
    }
    $buffer setPlacementStatus PLACED
}

# Each RAM's buffer tries the tree nets whose arrival, plus a buffer and a wire that grows with the distance, comes
# nearest its target, and keeps the one that measures best. The RAMs try their candidates side by side, so a trial
# costs one estimate of the parasitics.
proc feed_ram_clocks {block scene trials} {
    global ram_clock_ports ram_clock_advance ram_clock_tolerance ram_clock_reach ram_clock_span
    set dbu [$block getDefUnits]
    set buffer_delay 0.12
    set wire_delay 0.00015

    set rams {}
    set index 0
    foreach ram [ram_instances $block] {
        foreach name [list ram_clock_$index ram_clock_${index}_feed] {
            set buffer [$block findInst $name]
            if {$buffer ne "NULL"} {
                $buffer setDoNotTouch 0
                [[$buffer findITerm X] getNet] setDoNotTouch 0
            }
        }
        set pins [lmap port $ram_clock_ports {iterm_center [$ram findITerm $port]}]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
        set y [lindex $pins 0 1]
        dict set rams $ram [dict create index $index x $x y $y tried {} \
            target [expr {[mean_arrival [capture_clock_pins $ram] $scene] - $ram_clock_advance}]]
        incr index
    }
    set tree {}
    foreach net [tree_nets [$block findNet clk_core]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ram_clock_* [[$driver getInst] getName]]} {
            lappend tree $net
        }
    }
    set candidates [feed_candidates $tree $scene]

    set blocks [lmap ram [ram_instances $block] {
        set box [$ram getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    dict for {ram state} $rams {
        set ranked {}
        dict for {net candidate} $candidates {
            lassign $candidate arrival points
            set distance 1e12
            foreach point $points {
                if {[crosses_block $blocks $point [list [dict get $state x] [dict get $state y]]]} continue
                set distance [expr {min($distance, abs([lindex $point 0] - [dict get $state x]) \
                    + abs([lindex $point 1] - [dict get $state y]))}]
            }
            set distance [expr {$distance / double($dbu)}]
            if {$distance > $ram_clock_reach} continue
            set stages [expr {$distance > $ram_clock_span ? 2 : 1}]
            set estimate [expr {$arrival + $stages * $buffer_delay + $wire_delay * $distance}]
            lappend ranked [list [expr {abs($estimate - [dict get $state target]) + 0.0001 * $distance}] $net]
        }
        if {![llength $ranked]} {
            error "ram clocks: no tree net within $ram_clock_reach um of [$ram getName]"
        }
        dict set rams $ram ranked [lmap pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {lindex $pair 1}]
    }

    for {set trial 0} {$trial < $trials} {incr trial} {
        dict for {ram state} $rams {
            set net [lindex [dict get $state ranked] $trial]
            if {$net ne ""} {
                move_feed $block $ram [dict get $state index] $net [dict get $state x] [dict get $state y]
            }
        }
        estimate_parasitics -placement
        dict for {ram state} $rams {
            set net [lindex [dict get $state ranked] $trial]
            if {$net eq ""} continue
            set arrival [mean_arrival [lmap port $ram_clock_ports {string cat [$ram getName]/$port}] $scene]
            set tried [dict get $rams $ram tried]
            lappend tried [list [expr {abs($arrival - [dict get $state target])}] $net]
            dict set rams $ram tried $tried
        }
    }

    # best trial first, and no net over its fanout limit
    set loads {}
    dict for {ram state} $rams {
        foreach pair [lsort -real -index 0 [dict get $state tried]] {
            set net [lindex $pair 1]
            if {![dict exists $loads $net]} {
                dict set loads $net [expr {[llength [$net getITerms]] - 1}]
            }
            if {[dict get $loads $net] < 8} {
                dict incr loads $net
                move_feed $block $ram [dict get $state index] $net [dict get $state x] [dict get $state y]
                break
            }
        }
    }
    estimate_parasitics -placement

    set missed 0
    dict for {ram state} $rams {
        set index [dict get $state index]
        foreach name [list ram_clock_${index}_feed ram_clock_$index] {
            set buffer [$block findInst $name]
            if {$buffer ne "NULL"} {
                $buffer setDoNotTouch 1
                [[$buffer findITerm X] getNet] setDoNotTouch 1
                set source [[[$buffer findITerm A] getNet] getName]
            }
        }
        set arrival [mean_arrival [lmap port $ram_clock_ports {string cat [$ram getName]/$port}] $scene]
        set error [expr {$arrival - [dict get $state target]}]
        if {abs($error) > $ram_clock_tolerance} {
            incr missed
            puts "ram clocks: [$ram getName] tried [lmap pair [lsort -real -index 0 [dict get $state tried]] {
                format {%s %.3f} [[lindex $pair 1] getName] [lindex $pair 0]}]"
        }
        puts [format "ram clocks: %s fed from %s, %+.3f ns off its target" [$ram getName] $source $error]
    }
    return $missed
}

# advance of each RAM's clock pins on its capture flops and on the mean of all registers of the core clock
proc report_ram_clocks {block scenes file} {
    set channel [open $file w]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]/CLK
        }
    }
    puts $channel "ram\tscene\tcapture_ns\tpins_min_ns\tpins_max_ns\tadvance_ns\tadvance_on_mean_ns\tslew_ns"
    foreach scene $scenes {
        set registers {}
        foreach pin $flops {
            set arrival [clock_arrival $pin $scene]
            if {$arrival ne ""} {
                lappend registers $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        foreach ram [ram_instances $block] {
            set capture [mean_arrival [capture_clock_pins $ram] $scene]
            set pins [lmap port $::ram_clock_ports {clock_arrival [$ram getName]/$port $scene}]
            set early [tcl::mathfunc::min {*}$pins]
            set late [tcl::mathfunc::max {*}$pins]
            set slew [tcl::mathfunc::max {*}[lmap port $::ram_clock_ports {
                get_property [get_pins [$ram getName]/$port] slew_max_rise}]]
            puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" [$ram getName] $scene $capture $early $late \
                [expr {$capture - $late}] [expr {$mean - $late}] $slew]
        }
    }
    close $channel
}

# Sixteen chains, one to a region: the placed scan flops are split at the median height into a north and a south
# half, and each half into eight columns of equal count, so that no two chains differ by more than a flop or two.
# Chains 0 to 7 run in the north columns from west to east and 8 to 15 in the south ones, each from its scan input
# to its scan output on the near edge. A synchronizer's second stage follows its first, so that the first stage
# feeds nothing else, and a lockup latch sits wherever a chain passes to another clock domain.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lockup_master [[ord::get_db] findMaster $lockup_latch]
set scan_family [regsub {_[0-9]+$} $scan_flop {}]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# clock domain of a register: the source it traces to through buffers, inverters and clock gates
proc clock_domain {net} {
    global domain_of
    if {[info exists domain_of($net)]} {
        return $domain_of($net)
    }
    set domain unknown
    foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_fabric_clock_mux.* [$inst getName]]} {
            set domain fabric
        } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
            set input [$inst findITerm [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]]
            set domain [clock_domain [$input getNet]]
            if {$kind eq "inv"} {
                set domain "$domain inverted"
            }
        } else {
            set domain [$inst getName]
        }
    }
    set domain_of($net) $domain
    return $domain
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units: single flops, and synchronizers' two stages in order
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_family}_* [[$inst getMaster] getName]]} {
        dict set flops [lindex [split [$inst getName] $] 0] $inst
    }
}
set units {}
dict for {base inst} $flops {
    if {[regexp {^(.*)\.stage2(.*)$} $base]} continue
    set unit [list $inst]
    if {[regexp {^(.*)\.stage1(.*)$} $base -> head tail] && [dict exists $flops $head.stage2$tail]} {
        lappend unit [dict get $flops $head.stage2$tail]
    }
    lassign [center $inst] x y
    lappend units [list $x $y $unit]
}

proc count {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 2]}]
}

proc split_even {units parts index} {
    set sorted [lsort -integer -index $index $units]
    set total [count $sorted]
    set groups {}
    set group {}
    set done 0
    foreach unit $sorted {
        lappend group $unit
        incr done [llength [lindex $unit 2]]
        if {$done * $parts >= $total * ([llength $groups] + 1) && [llength $groups] < $parts - 1} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

# a snake through the region in four vertical strips, which starts and ends on the chain's pin edge
proc snake {units from_north} {
    if {![llength $units]} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west + 1)}]
    set strips {{} {} {} {}}
    foreach unit $units {
        set strip [expr {min(3, 4 * ([lindex $unit 0] - $west) / $width)}]
        lset strips $strip [concat [lindex $strips $strip] [list $unit]]
    }
    set order {}
    set down $from_north
    foreach strip $strips {
        set sorted [lsort -integer -index 1 $strip]
        if {$down} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set down [expr {!$down}]
    }
    return $order
}

proc connect_iterm {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

lassign [split_even $units 2 1] south north
set regions [concat [split_even $north 8 0] [split_even $south 8 0]]
set report [open $out/scan_chains.tsv w]
puts $report "chain\tflops\tlockups\tdomains"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from_north [expr {$chain < 8}]
    set by_domain {}
    foreach unit [lindex $regions $chain] {
        set first [lindex $unit 2 0]
        dict lappend by_domain [clock_domain [[$first findITerm CLK] getNet]] $unit
    }
    set domains [lsort -command {apply {{a b} {
        expr {[llength [dict get $::by_domain $b]] - [llength [dict get $::by_domain $a]]}
    }}} [dict keys $by_domain]]

    # the chain starts and ends in its main domain, which is the scan ports' clock, with the others in between
    set main [snake [dict get $by_domain [lindex $domains 0]] $from_north]
    set half [expr {[llength $main] / 2}]
    set order [lrange $main 0 [expr {$half - 1}]]
    foreach domain [lrange $domains 1 end] {
        lappend order {*}[snake [dict get $by_domain $domain] $from_north]
    }
    lappend order {*}[lrange $main $half end]

    set scan_in [$block findBTerm [format {scan_in[%d]} $chain]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format {scan_in_%d} $chain]]
        $scan_in connect $net
    }
    set previous ""
    set length 0
    set chain_lockups 0
    foreach unit $order {
        set domain [clock_domain [[[lindex $unit 2 0] findITerm CLK] getNet]]
        foreach flop [lindex $unit 2] {
            if {$previous ne "" && [clock_domain [[$previous findITerm CLK] getNet]] ne $domain} {
                set name scan_lockup_$lockups
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                lassign [center $previous] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                set high [odb::dbNet_create $block ${name}_high]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                incr lockups
                incr chain_lockups
            }
            connect_iterm [$flop findITerm SCD] $net
            set net [[$flop findITerm Q] getNet]
            set previous $flop
            incr length
        }
    }
    set scan_out [$block findBTerm [format {scan_out[%d]} $chain]]
    $scan_out disconnect
    $scan_out connect $net
    puts $report "$chain\t$length\t$chain_lockups\t[join $domains {, }]"
}
close $report
puts "scan: $scan_chains chains stitched with $lockups lockup latches"

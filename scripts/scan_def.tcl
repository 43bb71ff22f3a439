# scan definition of a layout, traced from each scan output back to its scan input: openroad -exit
# scripts/scan_def.tcl, with LAYOUT_DEF, SCAN_DEF and SCAN_TABLE set
source [file join [file dirname [info script]] .. flow settings.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set top [$block getName]
set scan_family [regsub {_[0-9]+$} $scan_flop {}]
set latch_family [regsub {_[0-9]+$} $lockup_latch {}]

proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] > 1} {
        error "scan: net [$net getName] has [llength $found] drivers"
    }
    return [lindex $found 0]
}

proc has_port {net name} {
    expr {$name in [lmap bterm [$net getBTerms] {$bterm getName}]}
}

proc input_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "scan: [$inst getName] has nothing on $pin"
    }
    return $net
}

# shift clock of a cell: the port its clock traces to, with clock muxes on their test input (A1)
proc clock_port {net} {
    set inverted 0
    for {set step 0} {$step < 100} {incr step} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted % 2 ? "[$bterm getName] inverted" : [$bterm getName]}]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            break
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [input_net $inst A]
            incr inverted
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [input_net $inst CLK]
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set net [input_net $inst A1]
        } else {
            break
        }
    }
    error "scan: clock net [$net getName] traces to no port"
}

set instances [llength [$block getInsts]]
set table [open $::env(SCAN_TABLE) w]
puts $table "chain\tscan_in\tscan_out\tflops\tlockups\tclocks"
set chains {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [format {scan_in[%d]} $chain]
    set scan_out [format {scan_out[%d]} $chain]
    set net [[$block findBTerm $scan_out] getNet]

    # walk back through flops, lockup latches and the buffers that repair put between them
    set elements {}
    set clocks {}
    set flops 0
    set lockups 0
    set inverted 0
    set steps 0
    while {![has_port $net $scan_in]} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            error "scan: chain $chain stops at net [$net getName], which has no driver"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set element [regexp "^($scan_family|$latch_family)_" $master]
        if {$element && $inverted} {
            error "scan: chain $chain inverts after [$inst getName]"
        }
        if {$element && [[$iterm getMTerm] getName] ne "Q"} {
            error "scan: chain $chain leaves [$inst getName] by [[$iterm getMTerm] getName]"
        }
        if {[incr steps] > $instances} {
            error "scan: chain $chain loops"
        }
        if {[string match ${scan_family}_* $master]} {
            set elements [linsert $elements 0 [list [$inst getName] flop]]
            set clock [clock_port [input_net $inst CLK]]
            set net [input_net $inst SCD]
            incr flops
        } elseif {[string match ${latch_family}_* $master]} {
            set elements [linsert $elements 0 [list [$inst getName] latch]]
            set clock [clock_port [input_net $inst GATE_N]]
            set net [input_net $inst D]
            incr lockups
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
            set net [input_net $inst A]
            continue
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [input_net $inst A]
            set inverted [expr {!$inverted}]
            continue
        } else {
            error "scan: chain $chain passes through [$inst getName] ($master)"
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {$inverted} {
        error "scan: chain $chain inverts after $scan_in"
    }
    puts $table "$chain\t$scan_in\t$scan_out\t$flops\t$lockups\t[join [lsort $clocks] {, }]"
    lappend chains [list $chain $scan_in $scan_out $flops $lockups [lsort $clocks] $elements]
    incr total $flops
}
close $table

# Every scan flop of the layout must be on exactly one chain, but for the spares. A spare flop that a metal-only
# change has taken is named in SCAN_USED_SPARES and belongs on a chain too.
set used_spares [expr {[info exists ::env(SCAN_USED_SPARES)] ? $::env(SCAN_USED_SPARES) : {}}]
set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${scan_family}_* [[$inst getMaster] getName]] \
        && (![string match spare_* $name] || $name in $used_spares)} {
        incr placed
    }
}
if {$placed != $total} {
    error "scan: the chains hold $total flops of the $placed in the layout"
}

# DEF scan chains, one element a line: flops shift from SCD to Q, and lockup latches from D to Q and add no bit.
# A chain's partition is its shift clocks, and the DEF readers of the open tools need one.
set out [open $::env(SCAN_DEF) w]
# The target that renews the committed copy: renew-scan-def for release 1.0, another for a later release.
set renew renew-scan-def
if {[info exists ::env(SCAN_DEF_RENEW)]} {
    set renew $::env(SCAN_DEF_RENEW)
}
puts $out "# Scan chains of $top, generated by scripts/scan_def.tcl from $::env(LAYOUT_DEF); make $renew copies it to doc/. Do not edit."
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN $top ;"
puts $out ""
puts $out "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
    lassign $entry chain scan_in scan_out flops lockups clocks elements
    puts $out ""
    set latches [lindex {"no lockup latch" "1 lockup latch"} $lockups]
    if {$latches eq ""} {
        set latches "$lockups lockup latches"
    }
    puts $out "# chain $chain: $flops flops and $latches, shifted by [join $clocks { and }]"
    puts $out "- chain$chain"
    puts $out "  + PARTITION [string map {" " _} [join $clocks _]]"
    puts $out "  + COMMONSCANPINS ( IN SCD ) ( OUT Q )"
    puts $out "  + START PIN $scan_in"
    puts $out "  + ORDERED"
    foreach element $elements {
        lassign $element name kind
        if {$kind eq "latch"} {
            puts $out "    $name ( IN D ) ( OUT Q ) ( BITS 0 )"
        } else {
            puts $out "    $name"
        }
    }
    puts $out "  + STOP PIN $scan_out ;"
}
puts $out ""
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out
puts "scan: [llength $chains] chains, $total flops"

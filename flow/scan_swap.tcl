# Every flop outside the TAP becomes a scan flop. The chains are stitched by location after global placement, so
# until then each scan input takes its own flop's output, which loads the flop as a chain will.
proc scan_candidates {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} continue
        if {[string match u_tap.* [$inst getName]]} continue
        lappend flops $inst
    }
    return $flops
}

proc swap_to_scan {block scan_master enable_net} {
    set swapped 0
    foreach inst [scan_candidates $block] {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inverted [$inst findITerm Q_N]
        if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
            error "scan swap: $name drives Q_N, which [$scan_master getName] lacks"
        }
        if {[dict get $nets Q] eq "NULL"} {
            dict set nets Q [odb::dbNet_create $block scan_loop_$swapped]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SCE] connect $enable_net
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    return $swapped
}

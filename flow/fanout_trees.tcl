# Buffer trees for the released resets and the scan enable. Left to repair, a net of 30,000 loads became a chain of
# 80 buffers and missed recovery by 2 ns, so each is split by place into quarters, level by level, with a buffer at
# the middle of each quarter, until a quarter holds few enough loads for repair to finish it.
proc tree_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match *reset_sync.u_bypass [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    lappend nets [$block findNet scan_en]
    return $nets
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    return $loads
}

proc split_loads {loads index} {
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc build_tree {block net loads leaf_loads master prefix} {
    if {[llength $loads] <= $leaf_loads} {
        return 0
    }
    set added 0
    set quarters {}
    foreach half [split_loads $loads 0] {
        lappend quarters {*}[split_loads $half 1]
    }
    foreach quarter $quarters {
        if {![llength $quarter]} continue
        set name ${prefix}_$::tree_count
        incr ::tree_count
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_out]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $quarter {lindex $load 0}]] / double([llength $quarter]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $quarter {lindex $load 1}]] / double([llength $quarter]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $quarter {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        incr added
        incr added [build_tree $block $branch $quarter $leaf_loads $master $prefix]
    }
    return $added
}

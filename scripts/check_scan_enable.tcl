# scan enable tree at the slow, fast and typical corners: openroad -exit scripts/check_scan_enable.tcl, with
# LAYOUT_DEF, VIEWS_DIR (netlist and each corner's parasitics of the layout) and SCAN_ENABLE_TABLE set
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set table_file $::env(SCAN_ENABLE_TABLE)
set top $::env(TOP)

# The tester changes scan_en only with every clock stopped, and gives it one 25 MHz period before the next edge.
# The tree has half of that period to settle.
set scan_enable scan_en
set tester_period 40.0
set settle_max [expr {$tester_period / 2}]

# corners: name, cell library, RAM library
set corners {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
    typical sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
}
set corner_names [lmap {corner cells rams} $corners {set corner}]
define_corners {*}$corner_names
foreach {corner cells rams} $corners {
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach ram $::env(RAM_MASTERS) {
        read_liberty -corner $corner $sram/lib/${ram}_$rams.lib
    }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $sram/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)
set parasitics [string trim [read [open $views/parasitics.txt]]]

# each corner's parasitics, the extraction scaled by the corner's factor of the hand-off
set spef_files {}
set wires {}
foreach corner $corner_names {
    if {![dict exists $handoff_rc $corner]} {
        error "check_scan_enable: flow/settings.tcl gives no interconnect factor for the $corner corner"
    }
    set spef $views/${top}_$corner.spef
    if {![file exists $spef]} {
        error "check_scan_enable: no parasitics for the $corner corner, $spef is missing"
    }
    if {[file size $spef] == 0} {
        error "check_scan_enable: no parasitics for the $corner corner, $spef is empty"
    }
    dict set spef_files $corner $spef
    dict set wires $corner [exec awk {
        $1 == "*C_UNIT" {unit = $2 * ($3 == "FF" ? 0.001 : $3 == "PF" ? 1 : 0)}
        $1 == "*D_NET" {sum += $3}
        END {printf "%.6f", sum * unit}
    } $spef]
}

# Every corner's net capacitance over its factor must give the same extraction, within 0.1%. This stops on a file
# copied from another corner or scaled by another factor, either of which would shift every figure of the table.
set extraction [lindex [lsort -real [lmap corner $corner_names {
    expr {[dict get $wires $corner] / [dict get $handoff_rc $corner]}
}]] [expr {[llength $corner_names] / 2}]]
if {$extraction <= 0.0} {
    error "check_scan_enable: the parasitics give no net capacitance, or in a unit other than PF and FF"
}
set scaled_wrong {}
foreach corner $corner_names {
    set scale [expr {[dict get $wires $corner] / $extraction}]
    if {abs($scale / [dict get $handoff_rc $corner] - 1.0) > 0.001} {
        lappend scaled_wrong [format "%s holds %.3f times the extraction where the %s corner's factor is %s" \
            [dict get $spef_files $corner] $scale $corner [dict get $handoff_rc $corner]]
    }
}
if {[llength $scaled_wrong]} {
    error "check_scan_enable: [join $scaled_wrong {, and }]"
}
foreach corner $corner_names {
    read_spef -corner $corner [dict get $spef_files $corner]
}
set spef_lines [lmap corner $corner_names {
    format "parasitics %s: %s, the extraction scaled by %s, %.1f pF on the nets" $corner \
        [dict get $spef_files $corner] [dict get $handoff_rc $corner] [dict get $wires $corner]
}]

# The mode constraints hold scan_en by case analysis, so only the environment is read: the port's driving cell,
# the output loads and the derates. A virtual clock at the tester period starts the arrivals at the port.
read_sdc constraints/environment.sdc
create_clock -name tester -period $tester_period
set_input_delay 0.0 -clock tester [get_ports $scan_enable]

# tree: buffers and inverters from the port on, and the pins they feed
set port [[ord::get_db_block] findBTerm $scan_enable]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "check_scan_enable: the layout has no net on port $scan_enable"
}
set root [get_nets [[$port getNet] getName]]
set repeaters {}
proc is_repeater {master} {
    global repeaters
    if {![dict exists $repeaters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set repeaters $master [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    dict get $repeaters $master
}

set tree_nets {}
set tree_cells 0
set loads {}
set pin_loads {}
set load_kinds {}
set nets $root
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $tree_nets [get_full_name $net]]} continue
    dict set tree_nets [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} continue
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[is_repeater $master]} {
            incr tree_cells
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
            lappend loads $pin
            lappend pin_loads [get_full_name $pin]
            dict incr load_kinds $master/[get_property $pin lib_pin_name]
        }
    }
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [get_ports [$bterm getName]]
            dict incr load_kinds port
        }
    }
}
if {![llength $loads]} {
    error "check_scan_enable: $scan_enable reaches no load"
}

# latest of the late rise and fall arrivals
proc latest_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\(tester \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        set latest {}
        foreach time [list $rise_late $fall_late] edge {rise fall} {
            if {$time eq "---"} continue
            if {![string is double -strict $time]} {
                error "check_scan_enable: unparsed arrival at [get_full_name $pin]: $line"
            }
            if {![llength $latest] || $time > [lindex $latest 0]} {
                set latest [list $time $edge]
            }
        }
        return $latest
    }
    return ""
}

# slew against the Liberty limit at every pin of one net, as the timer checks it
proc slew_rows {net corner} {
    with_output_to_variable text [list report_check_types -max_slew -net $net -scenes $corner -max_count 1000000 \
        -digits 5 -no_line_splits]
    set rows {}
    set table 0
    foreach line [split $text \n] {
        if {[string match ---* $line]} {
            set table 1
        } elseif {$table && [string trim $line] ne ""} {
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
                -> pin limit slew slack]} {
                error "check_scan_enable: unparsed slew line for net [get_full_name $net]: $line"
            }
            lappend rows $pin $slew $limit
        }
    }
    return $rows
}

set rows {}
set misses {}
foreach corner $corner_names {
    # longest delay to every load
    set longest {"" 0.0 ""}
    set over 0
    set missing {}
    foreach pin $loads {
        set arrival [latest_arrival $pin $corner]
        if {$arrival eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        lassign $arrival delay edge
        if {$delay > [lindex $longest 1]} {
            set longest [list [get_full_name $pin] $delay $edge]
        }
        if {$delay > $settle_max} {
            incr over
        }
    }
    if {[llength $missing]} {
        lappend misses "$corner: $scan_enable reaches no arrival at [llength $missing] loads, such as [lindex $missing 0]"
    }
    lassign $longest delay_pin delay edge
    if {$over} {
        lappend misses [format "%s: delay %.3f ns from %s to %s (%s), limit %.1f (%d of %d loads over)" \
            $corner $delay $scan_enable $delay_pin $edge $settle_max $over [llength $loads]]
    }

    # slew at every pin of the tree and at the loads
    set worst {"" 0.0 0.0 ""}
    set slew_over 0
    set checked {}
    dict for {name net} $tree_nets {
        foreach {pin slew limit} [slew_rows $net $corner] {
            dict set checked $pin 1
            if {$slew - $limit > [lindex $worst 1] - [lindex $worst 2] || [lindex $worst 0] eq ""} {
                set worst [list $pin $slew $limit $name]
            }
            if {$slew > $limit} {
                incr slew_over
            }
        }
    }
    set unchecked {}
    foreach pin $pin_loads {
        if {![dict exists $checked $pin]} {
            lappend unchecked $pin
        }
    }
    if {[llength $unchecked]} {
        lappend misses "$corner: no slew limit was checked at [llength $unchecked] loads, such as [lindex $unchecked 0]"
    }
    lassign $worst slew_pin slew limit slew_net
    if {$slew_over} {
        lappend misses [format "%s: slew %.3f ns at %s on net %s, over the limit of %.3f (%d pins over)" \
            $corner $slew $slew_pin $slew_net $limit $slew_over]
    }

    lappend rows [list $corner delay [format %.3f $delay] [format %.3f $settle_max] "$delay_pin ($edge)"]
    lappend rows [list $corner slew [format %.3f $slew] [format %.3f $limit] $slew_pin]
}

# table
set kinds [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $load_kinds] {format "%d %s" $count $kind}]
set format "%-8s %-7s %8s %9s  %s"
set lines [list "parasitics: $parasitics" {*}$spef_lines \
    "tree: $tree_cells buffers and inverters on [dict size $tree_nets] nets" \
    "loads: [join $kinds {, }]" \
    [format $format corner figure ns "limit ns" "worst pin"]]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
foreach miss $misses {
    lappend lines "FAIL $miss"
}
lappend lines "check_scan_enable: [expr {[llength $misses] ? "[llength $misses] failed" : "passed"}]"
set file [open $table_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} {
    exit 1
}

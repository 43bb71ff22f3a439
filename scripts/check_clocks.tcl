# core clock tree of one mode at the slow, fast and typical corners: openroad -exit scripts/check_clocks.tcl, with
# LAYOUT_DEF, VIEWS_DIR (netlist and each corner's parasitics of the layout), CLOCK_MODE and CLOCK_TABLE set
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(CLOCK_MODE)
set views $::env(VIEWS_DIR)
set table_file $::env(CLOCK_TABLE)
set top $::env(TOP)

# limits
set core_clock clk_core
set insertion_max 3.0
set skew_max 0.6
# a RAM clock pin comes no later than the mean of its capture flops, and at most the skew limit before it
set advance_min 0.0
set advance_max $skew_max
set aim_corner slow
set aim_min 0.3
set aim_max 0.5
set ram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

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
        error "check_clocks: flow/settings.tcl gives no interconnect factor for the $corner corner"
    }
    set spef $views/${top}_$corner.spef
    if {![file exists $spef]} {
        error "check_clocks: no parasitics for the $corner corner, $spef is missing"
    }
    if {[file size $spef] == 0} {
        error "check_clocks: no parasitics for the $corner corner, $spef is empty"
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
    error "check_clocks: the parasitics give no net capacitance, or in a unit other than PF and FF"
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
    error "check_clocks: [join $scaled_wrong {, and }]"
}
foreach corner $corner_names {
    read_spef -corner $corner [dict get $spef_files $corner]
}
set spef_lines [lmap corner $corner_names {
    format "parasitics %s: %s, the extraction scaled by %s, %.1f pF on the nets" $corner \
        [dict get $spef_files $corner] [dict get $handoff_rc $corner] [dict get $wires $corner]
}]

# The SDC is read as before the tree, which keeps the port budgets on ideal clocks. They play no part here, and
# their reference pins would cost a full timing update for each mode.
set ::clock_tree_built 0
set clock_slew_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
if {[info commands ::set_max_transition] ne ""} {
    rename ::set_max_transition {}
}
proc ::set_max_transition {args} {
    global clock_slew_limits
    set flags [lrange $args 0 end-2]
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        foreach clock [get_clocks -quiet [lindex $args end]] {
            dict lappend clock_slew_limits [get_name $clock] [lindex $args end-1]
        }
    }
    uplevel 1 [list ::sta::sdc_set_max_transition {*}$args]
}
interp alias {} ::sta::set_max_transition {} ::set_max_transition
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "clock slew limits: [expr {[dict size $clock_slew_limits] ? $clock_slew_limits : {none}}]"

# tree pins, and the cells that drive the tree
set tree_pins {}
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
        if {[$pin is_driver]} {
            dict set tree_cells [get_full_name [$pin instance]] 1
        }
    }
}

# sinks: register clock pins, less clock gates, and the RAM clock pins
set sinks {}
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $tree_cells [get_full_name [$pin instance]]]} {
        dict set sinks [get_full_name $pin] register
        dict set sink_pins [get_full_name $pin] $pin
    }
}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(RAM_MASTERS)} {
        set name [string map {\\ {}} [$inst getName]]
        lappend rams $name
        foreach pin $ram_clock_pins {
            dict set sinks $name/$pin ram
            dict set sink_pins $name/$pin [get_pins $name/$pin]
        }
    }
}
if {![llength $rams]} {
    error "check_clocks: the layout has no RAM of [join $::env(RAM_MASTERS) {, }]"
}

# capture flops of each RAM's read data, through any logic on the way
set register_clock_pin {}
dict for {pin kind} $sinks {
    if {$kind eq "register"} {
        dict set register_clock_pin [file dirname $pin] $pin
    }
}
set capture {}
set block [ord::get_db_block]
foreach ram $rams {
    set nets {}
    foreach iterm [[sta::sta_to_db_inst [get_cells $ram]] getITerms] {
        if {[regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    set flops {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $register_clock_pin $name]} {
                dict set flops [dict get $register_clock_pin $name] 1
            } elseif {[[$inst getMaster] getType] eq "CORE" && ![dict exists $tree_cells $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {![dict size $flops]} {
        error "check_clocks: no capture flop found for $ram"
    }
    dict set capture $ram [dict keys $flops]
}

# midway between early and late, so that the derates cancel
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {$rise_early ne "---"} {
                return [expr {($rise_early + $rise_late) / 2.0}]
            }
            if {$fall_early ne "---"} {
                return [expr {($fall_early + $fall_late) / 2.0}]
            }
        }
    }
    return ""
}

proc clocks_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    lsort -unique [lmap {match clock} [regexp -all -inline -line {^\((\S+) [\^v]\)} $text] {set clock}]
}

proc slew_at {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    set worst 0.0
    foreach {match late} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set worst [expr {max($worst, $late)}]
    }
    return $worst
}

proc latest {times} {
    lrange [lsort -real -decreasing -stride 2 -index 1 $times] 0 1
}

proc earliest {times} {
    lrange [lsort -real -increasing -stride 2 -index 1 $times] 0 1
}

set rows {}
set misses {}
foreach corner $corner_names {
    set times {}
    set missing {}
    dict for {pin kind} $sinks {
        set time [arrival [dict get $sink_pins $pin] $corner $core_clock]
        if {$time eq ""} {
            if {$kind eq "ram"} {
                lappend missing $pin
            }
            continue
        }
        dict set times $pin $time
    }
    if {[llength $missing]} {
        lappend misses "$mode $corner: $core_clock reaches no arrival at [llength $missing] RAM clock pins, such as [lindex $missing 0]"
    }
    set registers [dict filter $times script {pin time} {expr {[dict get $sinks $pin] eq "register"}}]
    if {![dict size $registers]} {
        lappend misses "$mode $corner: $core_clock reaches no register"
        continue
    }

    # insertion to every sink, skew over flops and latches
    lassign [latest $times] last_pin last
    set register_times [dict values $registers]
    set earliest [tcl::mathfunc::min {*}$register_times]
    set latest [tcl::mathfunc::max {*}$register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set skew [expr {$latest - $earliest}]
    if {$last > $insertion_max} {
        lappend misses [format "%s %s: insertion %.3f ns at %s, limit %.1f" $mode $corner $last $last_pin $insertion_max]
    }
    if {$skew > $skew_max} {
        lappend misses [format "%s %s: skew %.3f ns between %s and %s, limit %.1f" $mode $corner $skew \
            [lindex [earliest $registers] 0] [lindex [latest $registers] 0] $skew_max]
    }

    # RAM clock advance on the capture flops of their read data
    set advances {}
    foreach ram $rams {
        set flops {}
        foreach flop [dict get $capture $ram] {
            if {[dict exists $times $flop]} {
                lappend flops [dict get $times $flop]
            }
        }
        if {![llength $flops]} {
            lappend misses "$mode $corner: no capture flop of $ram is on $core_clock"
            continue
        }
        set capture_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        foreach pin $ram_clock_pins {
            if {[dict exists $times $ram/$pin]} {
                lappend advances $ram/$pin [expr {$capture_mean - [dict get $times $ram/$pin]}]
            }
        }
    }
    set outside [dict filter $advances script {pin advance} {expr {$advance < $advance_min || $advance > $advance_max}}]
    if {[dict size $outside]} {
        set middle [expr {($advance_min + $advance_max) / 2}]
        set farthest [lindex [lsort -real -decreasing -stride 2 -index 1 \
            [dict map {pin advance} $outside {expr {abs($advance - $middle)}}]] 0]
        lappend misses [format "%s %s: %d RAM clock pins are outside %.1f to %.1f ns ahead of their capture flops, such as %s at %.3f" \
            $mode $corner [dict size $outside] $advance_min $advance_max $farthest [dict get $outside $farthest]]
    }
    # the feed's aim at the slow corner is reported, not judged
    set aim_text "-"
    if {$corner eq $aim_corner && [dict size $advances]} {
        set in_aim [dict filter $advances script {pin advance} {expr {$advance >= $aim_min && $advance <= $aim_max}}]
        set aim_text [format "%d of %d in %.1f to %.1f" [dict size $in_aim] [dict size $advances] $aim_min $aim_max]
    }
    set advances [dict values $advances]
    set ram_times [dict values [dict filter $times script {pin time} {expr {[dict get $sinks $pin] eq "ram"}}]]
    set on_mean [lmap time $ram_times {expr {$mean - $time}}]
    set ram_span [expr {[llength $ram_times] ? [list [format %.3f [tcl::mathfunc::min {*}$ram_times]] \
        [format %.3f [tcl::mathfunc::max {*}$ram_times]]] : {- -}}]

    # slew at every pin of the tree against the SDC's limit for its clock
    set slew_text "no limit"
    if {[dict size $clock_slew_limits]} {
        set over 0
        set slew_worst {"" 0.0 0.0}
        foreach pin $tree_pins {
            set limits {}
            foreach clock [clocks_at $pin $corner] {
                if {[dict exists $clock_slew_limits $clock]} {
                    lappend limits {*}[dict get $clock_slew_limits $clock]
                }
            }
            if {![llength $limits]} continue
            set limit [tcl::mathfunc::min {*}$limits]
            set slew [slew_at $pin $corner]
            if {$slew - $limit > [lindex $slew_worst 1] - [lindex $slew_worst 2]} {
                set slew_worst [list [get_full_name $pin] $slew $limit]
            }
            if {$slew > $limit} {
                incr over
            }
        }
        lassign $slew_worst slew_pin slew limit
        set slew_text [format "%.3f / %.3f" $slew $limit]
        if {$over} {
            lappend misses [format "%s %s: clock slew %.3f ns at %s over the limit of %.3f (%d pins over)" \
                $mode $corner $slew $slew_pin $limit $over]
        }
    }

    lappend rows [list $mode $corner [dict size $registers] [llength $ram_times] [format %.3f $last] \
        [format %.3f $skew] [format %.3f $earliest] [format %.3f $mean] {*}$ram_span \
        [expr {[llength $advances] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]] : "-"}] \
        [expr {[llength $on_mean] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$on_mean] [tcl::mathfunc::max {*}$on_mean]] : "-"}] \
        $slew_text $aim_text]
}

# table
set format "%-8s %-8s %9s %8s %9s %8s %11s %9s %11s %9s %16s %16s %14s  %s"
set lines [list "parasitics: $parasitics" {*}$spef_lines \
    [format $format mode corner registers "RAM pins" "insertion" skew register register RAM RAM \
        "RAM on capture" "RAM on mean" "clock slew" "feed aim"] \
    [format $format "" "" "" "" ns ns "earliest ns" "mean ns" "earliest ns" "latest ns" \
        "ns ahead" "ns ahead" "ns" "RAM pins"]]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
foreach miss $misses {
    lappend lines "FAIL $miss"
}
lappend lines "check_clocks $mode: [expr {[llength $misses] ? "[llength $misses] failed" : "passed"}]"
set file [open $table_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} {
    exit 1
}

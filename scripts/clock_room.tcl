# room on the clock leaves at the typical corner: openroad -exit scripts/clock_room.tcl, with LAYOUT_DEF, VIEWS_DIR
# (netlist and parasitics of the layout) and CLOCK_ROOM_DIR set
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set out $::env(CLOCK_ROOM_DIR)
set top $::env(TOP)
set cell_library $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
file mkdir $out
file delete -force $out/sta.tsv $out/leaves.tsv $out/clusters.tsv $out/regions.rst

# A file that can't be read ends the run with the verdict line, as a failed measurement does.
proc give_up {text} {
    puts "FAIL $text"
    puts "clock_room: 1 failed"
    exit 1
}

# typical corner
if {[catch {
    read_liberty $cell_library
    foreach ram $::env(RAM_MASTERS) {
        read_liberty $sram/lib/${ram}_typ_1p20V_25C.lib
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach ram $::env(RAM_MASTERS) {
        read_lef $sram/lef/$ram.lef
    }
    read_def $::env(LAYOUT_DEF)
    read_spef $views/$top.spef
} message]} {
    give_up "can't read the layout or its views: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# as check_clocks reads it, with the port budgets on ideal clocks
set ::clock_tree_built 0
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "can't read constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]

# the spare flop's clock pin, the library's fanout limit and the kit's clock wire
set flop sg13g2_sdfrbpq_1
set flop_pin [get_lib_pins -quiet sg13g2_stdcell_typ_1p20V_25C/$flop/CLK]
if {$flop_pin eq ""} {
    give_up "$cell_library has no $flop/CLK"
}
set flop_cap [get_property $flop_pin capacitance]
set file [open $cell_library]
set text [read $file]
close $file
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)\s*;} $text -> fanout_limit]} {
    give_up "$cell_library sets no default_max_fanout"
}
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
if {![regexp {set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> wire_res wire_cap]} {
    give_up "$platform/setRC.tcl gives no clock wire"
}
set rows [list [list setting $flop $flop_cap [expr {int($fanout_limit)}] $wire_res $wire_cap]]

proc centre {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# core as the floorplan check takes it, from the rows, and the RAMs
set core {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $core]} {
        set core $edges
    }
    set core [list [expr {min([lindex $core 0], [lindex $edges 0])}] [expr {min([lindex $core 1], [lindex $edges 1])}] \
        [expr {max([lindex $core 2], [lindex $edges 2])}] [expr {max([lindex $core 3], [lindex $edges 3])}]]
}
if {![llength $core]} {
    give_up "$::env(LAYOUT_DEF) has no rows"
}
lappend rows [list core {*}[lmap edge $core {expr {$edge / double($micron)}}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(RAM_MASTERS)} {
        set box [$inst getBBox]
        lappend rows [list ram [string map {\\ {}} [$inst getName]] \
            {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($micron)}}]]
    }
}

# cells that drive the tree, clock gates among them, are no sinks
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_driver] && [sta::is_clock $pin]} {
        dict set tree_cells [get_full_name [$pin instance]] 1
    }
}

proc repeater {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}
}

# leaves: nets of register clock pins driven by a buffer or inverter, spare flops aside
set leaves {}
set other_nets {}
set unbuffered {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $tree_cells $name] || [string match spare_* $name]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    if {[dict exists $leaves $net_name]} continue
    if {$net_name ne "" && ![dict exists $other_nets $net_name]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && [repeater [[lindex $drivers 0] instance]]} {
            dict set leaves $net_name [list $net [lindex $drivers 0]]
            continue
        }
        dict set other_nets $net_name 1
    }
    lappend unbuffered [get_full_name $pin]
}

# Before the tree every clock pin hangs on the port's net, whose timing alone takes many minutes.
if {![dict size $leaves]} {
    give_up "the layout has no clock leaf: no register clock pin is driven by a buffer or inverter"
}
if {[llength $unbuffered]} {
    give_up "[llength $unbuffered] register clock pins are on no leaf, such as [lindex $unbuffered 0]"
}
puts "clock_room: [dict size $leaves] leaves"

# the first cell above the leaf that is no buffer or inverter, such as a clock gate, or the port
proc source_of {driver} {
    while 1 {
        set cell [$driver instance]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        set net [$input net]
        if {$net eq "NULL"} {
            return "-"
        }
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports]} {
            return [get_full_name [lindex $ports 0]]
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return "-"
        }
        if {![repeater [$driver instance]]} {
            return "[get_full_name [$driver instance]] ([get_property [$driver instance] ref_name])"
        }
    }
}

# The parasitics of a leaf are read back as the timer's own reduced model and given to it again by hand, with
# any added load on the driver's side, so that the timer re-times the leaf. Every load keeps its own wire delay.
proc leaf_model {driver loads} {
    set model {}
    foreach edge {rise fall} {
        set pi [sta::find_pi_elmore $driver $edge max]
        if {[llength $pi] != 3} {
            return {}
        }
        dict set model $edge pi $pi
        foreach load $loads {
            dict set model $edge $load [sta::find_elmore $driver $load $edge max]
        }
    }
    return $model
}

proc retime {driver loads model added} {
    foreach edge {rise fall} {
        lassign [dict get $model $edge pi] near resistance far
        sta::set_pi_model_cmd $driver $edge max [expr {$near + $added}] $resistance $far
        foreach load $loads {
            sta::set_elmore_cmd $driver $load $edge max [dict get $model $edge $load]
        }
    }
    slews $driver $loads
}

# rise and fall at the driver, and the worst of its loads
proc slews {driver loads} {
    set worst 0.0
    foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    list [get_property $driver slew_max_rise] [get_property $driver slew_max_fall] $worst
}

# each leaf: present slews, the same once re-timed, and with one more flop at the far end of its reach
set measured {}
dict for {name leaf} $leaves {
    lassign $leaf net driver
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set fanout [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$fanout > $fanout_limit} {
        lappend rows [list fail "leaf $name drives $fanout loads, over the library's fanout limit of $fanout_limit"]
        continue
    }
    set cell [$driver instance]
    lassign [centre [sta::sta_to_db_inst $cell]] x y
    set reach 0.0
    foreach load $loads {
        lassign [centre [sta::sta_to_db_inst [$load instance]]] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    set clocks [lsort -unique [lmap clock [get_property $driver clocks] {get_name $clock}]]
    set present [slews $driver $loads]
    set model [leaf_model $driver $loads]
    if {![llength $model]} {
        lappend rows [list fail "leaf $name has no parasitics"]
        continue
    }
    set load_cap 0.0
    foreach edge {rise fall} {
        lassign [dict get $model $edge pi] near resistance far
        set load_cap [expr {max($load_cap, ($near + $far) * 1e12)}]
    }
    set replayed [retime $driver $loads $model 0.0]
    set one_more [retime $driver $loads $model [expr {($flop_cap + $wire_cap * $reach) * 1e-12}]]
    retime $driver $loads $model 0.0
    set source [source_of $driver]
    dict set measured $name [list $driver $loads $model $x $y $fanout $clocks \
        [expr {[string match *lgcp* $source] || [string match ram_clock_* $name]}]]
    lappend rows [list leaf $name [get_full_name $cell] [get_property $cell ref_name] $x $y $fanout \
        [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $source $load_cap $reach \
        {*}$present {*}$replayed {*}$one_more]
    foreach load $loads {
        lappend rows [list load $name [get_full_name $load]]
    }
}

# Spare clusters: from flop0, the nearest leaf with room of each clock that the region uses. A spare flop takes a
# free-running leaf, so leaves behind a clock gate and the RAM clock feeds, which run ahead of the tree, are left out.
set region_clocks {crossing {clk_core hclk} tap {clk_core tck}}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^spare_(.+)_\d+_flop0$} $name -> region]} continue
    lassign [centre $inst] x y
    lappend rows [list spare $name [[$inst getMaster] getName] $x $y]
    foreach clock [expr {[dict exists $region_clocks $region] ? [dict get $region_clocks $region] : "clk_core"}] {
        set best ""
        set nearest 0.0
        set seen 0
        dict for {leaf entry} $measured {
            lassign $entry driver loads model leaf_x leaf_y fanout clocks special
            if {$clock ni $clocks || $special} continue
            set seen 1
            if {$fanout >= $fanout_limit} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $leaf
                set nearest $distance
            }
        }
        if {!$seen} continue
        if {$best eq ""} {
            lappend rows [list room $name $clock -]
            continue
        }
        lassign [dict get $measured $best] driver loads model
        set timed [retime $driver $loads $model [expr {($flop_cap + $wire_cap * $nearest) * 1e-12}]]
        retime $driver $loads $model 0.0
        lappend rows [list room $name $clock $best $nearest {*}$timed]
    }
}

set file [open $out/sta.tsv w]
foreach row $rows {
    puts $file [join $row \t]
}
close $file

# tables and verdicts
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python [file join [file dirname [info script]] clock_room.py] $out/sta.tsv --out $out \
    >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        give_up "can't run clock_room.py: $message"
    }
    exit 1
}

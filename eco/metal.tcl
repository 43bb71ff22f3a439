source flow/settings.tcl
source flow/reports.tcl
source flow/ram_clocks.tcl
set out $::env(ECO3_DIR)/final
set stage_input $::env(ECO2_DIR)/final/$::env(TOP).odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $::env(ECO2_DIR)/final/$::env(TOP).spef
file mkdir $out

proc worst {side} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack -$side -scene [$scene name]}]
}
puts [format "eco3: release 1.2, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

# every cell, fill included, keeps its master, place and orientation
set cells_before [llength [$block getInsts]]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the planned pin changes; a do-not-touch mark is lifted for the change and put back
global_route -start_incremental
set touched {}
set new_nets {}
set used {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco3: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco3: $inst_name has no pin $pin"
    }
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    if {$net_name ne "none"} {
        if {[string match "new:*" $net_name]} {
            set net_name [string range $net_name 4 end]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend new_nets $net
            }
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco3: no net $net_name"
            }
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $kept
        touch $net
    }
    $inst setDoNotTouch $kept_inst
    if {[string match "spare_*" $inst_name]} {
        dict set used $inst_name 1
    }
}
close $plan
puts "eco3: [dict size $used] spare cells used, [llength $new_nets] nets made, [dict size $touched] nets touched"

# nets left with no pin are taken out; a tie whose loads were all taken keeps its own net, since a cell with no
# connection at all reads as removed in a comparison of netlists
set removed_nets 0
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco3: $removed_nets nets without a pin taken out"

# the touched nets routed again, the rest as they stand
set marked {}
dict for {name net} $touched {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend marked $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna_route.rpt

# antennas are mended with jumpers to a higher metal, never with a diode
source $::env(METAL_ANTENNAS)
foreach net $marked {
    $net setDoNotTouch 1
}
global_connect

# the base layers: the same cells in the same places
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        lappend moved "added $name"
        continue
    }
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved "changed $name"
    }
}
if {[llength $moved] || [llength [$block getInsts]] != $cells_before} {
    error "eco3: the base layers changed: [lrange $moved 0 20]"
}

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells $fill_cells $out/$::env(TOP).v

set channel [open $out/changes.txt w]
puts $channel "cells\t$cells_before"
puts $channel "spares used\t[dict size $used]"
puts $channel "nets made\t[llength $new_nets]"
puts $channel "nets touched\t[dict size $touched]"
foreach name [lsort [dict keys $used]] {
    puts $channel "used\t$name"
}
close $channel

check_antennas -report_file $out/antenna.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
read_spef $out/$::env(TOP).spef
puts [format "eco3: release 1.3, setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
stage_reports $block $out
report_ram_clocks $block {func_slow func_fast} $out/ram_clocks.tsv

# the new and changed paths at the slow and fast corners
set new_nets [get_nets eco3_*]
report_checks -path_delay max -scenes [lmap mode $modes {expr {"${mode}_slow"}}] -through $new_nets \
    -group_path_count 100 -endpoint_path_count 1 -digits 3 > $out/setup_changed.txt
report_checks -path_delay min -scenes [lmap mode $modes {expr {"${mode}_fast"}}] -through $new_nets \
    -group_path_count 100 -endpoint_path_count 1 -digits 3 > $out/hold_changed.txt

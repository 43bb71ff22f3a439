# bad input for check_clocks and check_scan_enable, made from a layout: openroad -exit
# tests/cases/delayed_layout.tcl, with LAYOUT_DEF and CASE_DIR set
set platform $::env(PLATFORM_DIR)
set out $::env(CASE_DIR)
set top $::env(TOP)
file mkdir $out

# the changes: chain lengths in delay cells, and the scan enable branch to flatten
set chain_master sg13g2_dlygate4sd3_1
set clock_chain 12
set ram_chain 4
set scan_chain 80
set branch_master sg13g2_buf_1
set branch_loads_min 100
set branch_loads_max 200

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# New cells would leave their nets open among routed ones, which layout_views refuses, and routing them again
# needs the whole detailed router. Every wire is dropped instead, so the views are estimated from placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc pin_name {iterm} {
    return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# loads of a buffer tree, with the load count below each buffer kept in subtree
proc tree_loads {net} {
    global subtree
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set below [output_net $inst]
        if {[is_repeater $inst] && $below ne "NULL"} {
            set below_loads [tree_loads $below]
            dict set subtree $inst [llength $below_loads]
            lappend loads {*}$below_loads
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# the first of some pins by name
proc first_pin {iterms} {
    set named {}
    foreach iterm $iterms {
        lappend named [pin_name $iterm] $iterm
    }
    lindex [lsort -stride 2 -index 0 $named] 1
}

# a chain of delay cells in front of one pin, placed at the pin
proc delay_chain {iterm count name} {
    global block db chain_master
    set master [$db findMaster $chain_master]
    set box [$iterm getBBox]
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master ${name}_$index]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_${index}_out]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        set net $next
    }
    $iterm connect $net
}

set chosen {}

# one flop on the core clock, late by its chain
set flops {}
foreach iterm [tree_loads [[$block findBTerm clk_core] getNet]] {
    if {[regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops $iterm
    }
}
if {![llength $flops]} {
    error "delayed_layout: clk_core reaches no flop"
}
set flop [first_pin $flops]
lappend chosen clock [pin_name $flop]
delay_chain $flop $clock_chain case_clock_delay

# one RAM clock pin, late on its capture flops
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(RAM_MASTERS)} {
        lappend rams [$inst findITerm A_CLK]
    }
}
set ram_pin [first_pin $rams]
lappend chosen ram [pin_name $ram_pin]
delay_chain $ram_pin $ram_chain case_ram_delay

# one scan enable branch driven by a single small buffer in place of its subtree
set subtree {}
set scan_loads [tree_loads [[$block findBTerm scan_en] getNet]]
set branches {}
dict for {inst count} $subtree {
    set fanout 0
    foreach iterm [[output_net $inst] getITerms] {
        incr fanout [$iterm isInputSignal]
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $count >= $branch_loads_min
            && $count <= $branch_loads_max && $count > $fanout} {
        lappend branches [plain_name $inst] $inst
    }
}
if {![llength $branches]} {
    error "delayed_layout: no scan enable branch holds $branch_loads_min to $branch_loads_max loads below buffers"
}
set branch [lindex [lsort -stride 2 -index 0 $branches] 1]
set branch_net [output_net $branch]
set branch_pins [lmap iterm [tree_loads $branch_net] {pin_name $iterm}]
set removed 0
while {1} {
    set repeaters {}
    foreach iterm [$branch_net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            lappend repeaters [$iterm getInst]
        }
    }
    if {![llength $repeaters]} break
    foreach repeater $repeaters {
        set below [output_net $repeater]
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $branch_net
            }
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $below
        incr removed
    }
}
$branch swapMaster [$db findMaster $branch_master]
lappend chosen branch [plain_name $branch] branch_net [plain_name $branch_net] branch_loads [llength $branch_pins] \
    branch_removed $removed

# one scan flop outside that branch, late by its chain
set outside {}
foreach iterm $scan_loads {
    if {[pin_name $iterm] ni $branch_pins} {
        lappend outside $iterm
    }
}
set scan_pin [first_pin $outside]
lappend chosen scan [pin_name $scan_pin]
delay_chain $scan_pin $scan_chain case_scan_delay

write_def $out/$top.def
set file [open $out/chosen.txt w]
foreach {kind name} $chosen {
    puts $file "$kind $name"
}
close $file
puts "delayed_layout: [join [lmap {kind name} $chosen {list $kind $name}] {, }]"

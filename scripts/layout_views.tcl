# netlist and parasitics of a layout for the checks: openroad -exit scripts/layout_views.tcl, with LAYOUT_DEF,
# VIEWS_DIR and PYTHON set
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(VIEWS_DIR)
set top $::env(TOP)
file mkdir $out

# liberty for the units alone
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# A parasitic node is named net:index and an instance pin instance:pin, so an instance that shares its name with a
# net makes the parasitics ambiguous, and the reader drops that net's resistors.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "layout_views: [llength $clashes] nets share their names with instances, such as [lindex $clashes 0]"
}

# routed or placed
set routed 0
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
    } else {
        incr routed
    }
}
if {$routed && $open} {
    error "layout_views: $open nets are not routed, where $routed are"
}

# The kit has one rule set for extraction. Power and the clock room read that extraction as it is, and each corner's
# file is the same extraction scaled by the corner's factor of the hand-off, as sign-off reads it.
file delete -force $out/$top.spef $out/parasitics.txt
dict for {corner factor} $handoff_rc {
    file delete -force $out/${top}_$corner.spef
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$top.spef
    set kind "extracted from $routed routed nets (OpenRCX, the kit's rcx_patterns.rules)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$top.spef
    set kind "estimated from placement (the kit's setRC.tcl)"
}
if {![file exists $out/$top.spef] || [file size $out/$top.spef] == 0} {
    error "layout_views: no parasitics were written"
}

# corners
dict for {corner factor} $handoff_rc {
    puts [exec $::env(PYTHON) scripts/spef_scale.py $out/$top.spef $out/${top}_$corner.spef $factor]
    if {![file exists $out/${top}_$corner.spef] || [file size $out/${top}_$corner.spef] == 0} {
        error "layout_views: no parasitics were written for the $corner corner"
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v

set file [open $out/parasitics.txt w]
puts $file $kind
close $file
puts "layout_views: parasitics $kind"
